=============================================================
Partition scan-out buffer at its pin, and the outputs' hold budget
=============================================================

Kept in commits 07608b5 and 8776916.

Scan-out buffer
===============

Sign-off's electrical check of the top in the release build of commit a00b89a read 630 to 699 ps of slew at the eight partitions' ``scan_out`` pins, against 320 ps. The scan stitch placed the buffer that drives a chain's output port beside the chain's last flop. In the partition that flop stood at the west edge (0.5, 93.4 um), 210 um from the pin at (211.1, 99.3 um), so the buffer drove the whole wire and the partition's slow view gave ``scan_out`` a rise transition of 524 to 3,562 ps over its load range.

The stitch now places each scan-out buffer at its port's pin, at both levels, and the placement's electrical repair buffers the wire from the last flop inside the level. The partition's buffer stood at (211.1, 98.6 um) after placement, and the slow view's rise transition at ``scan_out`` is 14 to 51 ps at loads up to the top's. Partition after its final stage, 8 threads: setup +16.8 ps at SS and hold +10.8 ps at FF, against +18.8 and +10.7 ps before, no router violations.

Hold budget of the outputs
==========================

Flat timing of the same build asked 10.1 ps of hold at the top's side of ``drn_valid`` at FF, where the partition had been closed with a zero minimum output delay, which allowed 3.7 ps there. The top's capturing registers hang on later leaves than the partition's mean clock. Every boundary output now has a minimum output delay of -12 ps. The outputs already arrived 35 to 63 ps after the mean clock at FF, so the budget took no repair: setup +12.0 ps and hold +10.6 ps after the final stage.

Sign-off's figures on the release build of the commit that carries both are in ``signoff_excerpts.rst``.
