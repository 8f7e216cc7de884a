set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# FULL-SIZE IMAGE
# The viewer drew no cells at one pixel a row, so the image is drawn at three
# pixels a row and scaled down afterwards.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set resolution 0.09
set die_box [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $die_box -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)

# CROWDED PLACES
# Each place of the router's reports becomes a red box whose opacity follows
# its weight: the detailed-routing violations foreseen there, or the tracks
# by which a gcell edge overflows. A report that the router did not write
# has nothing to show. The boxes are written as drawing commands in the
# image's pixels, for the scaling step to draw.
if {[info exists ::env(CROWDED)]} {
  set places {}
  foreach report $::env(CROWDED) {
    if {![file exists $report]} {
      continue
    }
    set file [open $report]
    set text [read $file]
    close $file
    foreach {match comment x0 y0 x1 y1} [regexp -all -inline {comment: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      if {[regexp {^([0-9]+) violations} $comment -> count]} {
        set weight [expr {$count / 300.0}]
      } elseif {[regexp {congestion:([0-9]+)} $comment -> count]} {
        set weight [expr {$count / 10.0}]
      } else {
        continue
      }
      lappend places [list $weight $x0 $y0 $x1 $y1]
    }
  }
  set places [lrange [lsort -real -decreasing -index 0 $places] 0 1499]
  set height [lindex $die_box 3]
  set commands {}
  foreach place $places {
    lassign $place weight x0 y0 x1 y1
    set opacity [format %.2f [expr {min(0.85, 0.15 + $weight)}]]
    lappend commands [format "fill rgba(255,0,0,%s) rectangle %d,%d %d,%d" $opacity \
      [expr {round($x0 / $resolution)}] [expr {round(($height - $y1) / $resolution)}] \
      [expr {max(round($x1 / $resolution), round($x0 / $resolution) + 3)}] \
      [expr {max(round(($height - $y0) / $resolution), round(($height - $y1) / $resolution) + 3)}]]
  }
  set file [open $::env(IMAGE).draw w]
  puts $file [join $commands " "]
  close $file
  puts "picture: [llength $places] crowded places drawn"
}
