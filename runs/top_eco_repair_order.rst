===========================================
Top ECO stage: repair without buffers first
===========================================

The top was built on the partition with the bank corridor and the packed RTL (``partition_bank_corridor.rst``). Its ECO stage, unchanged, ended at -110.9 ps of setup at SS, against -1.0 ps on the partition of commit 0fc4559.

Cause
=====

The route stage read -160.2 ps in func on the extraction, on ``out_ready`` into the output head gate's clones and into ``head_last_q`` (review R12). The ECO's setup repair then reached -41.9 ps on its own estimate, but took all of it back:

.. code-block:: text

   4b |  0 | 1728 | 266 | 0 | 1 | +0.0% | -43.334 | -672.1 | 27 | u_output_fifo.head_last_q$_DFFE_PP_/D
   [INFO RSZ-9930] The repair is taken back (WNS -363.431, TNS -2552.5, area +0.7%): timed in full, it ended worse than it began.

The same call without cell moves was taken back too (-354.3 ps timed in full). Without new buffers it kept its sizing and threshold swaps and ended at -41.8 ps on its estimate, not taken back. The buffers are therefore what the full timing read as worse. The endpoint behind the -363 ps was not found, since the repair leaves nothing of its try.

Change
======

The ECO stage repairs setup without new buffers first, then in full. The second call only keeps what it gains, and on this build it added nothing. The stage also moves each register at the stream ports that is more than a link ahead of the mean arrival toward it, as far as its own paths allow, because sign-off holds those registers within 37 ps of the mean. On this build that moved 5 of the 597 registers by one link each.

Results
=======

.. list-table::
   :header-rows: 1

   * - Top ECO stage, same routed database
     - Setup at SS after ECO, final stage (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - As before
     - -110.9
     - -5,641.7
     - +12.5
   * - Repair without buffers first, port registers to the mean (kept)
     - -56.2
     - -760.4
     - +12.5
   * - The same, and up to three links more for a late gate enable, bounded 25 ps after the target (not kept)
     - -55.3
     - -746.5
     - +12.4
   * - The same, and up to two more repair rounds on each round's extraction (not kept)
     - -55.3 after round 1, -55.3 after round 2
     - not read
     - not read

The worst paths left are ``out_ready`` into the enables of the output head gate's clones (-37 to -56 ps). The enable net of the clones runs along the output pins, about 200 um each way from ``out_ready``, and its last wire took 31 ps at a 97 ps slew on the worst clone. That clone's own tree was 100 ps deep, because one of its 16 registers (``head_data_q[113]``) was placed 100 um from the others. Neither was mended.
