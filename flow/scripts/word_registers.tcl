# Each column's E2 word registers stand in its channel, beside the read pins that they capture
# (DR-15). Left free, global placement pulls them towards the S3 logic that reads them, into
# the spine, which then has no room for the final revision's range entries. After global
# placement each register goes to the height of its macro's rd_out pin, against that macro's
# face of the channel, and its clock gate to the middle of its registers. Detailed placement
# then legalises them. A macro whose read pins do not each drive one register stops the stage.

proc word_registers {block} {
  set found_all {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    set registers {}
    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match {rd_out*} $pin]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 931 "[$macro getName]/$pin is not connected"
      }
      set found {}
      foreach sink [$net getITerms] {
        if {[$sink getInst] eq $macro || ![$sink isInputSignal]} {
          continue
        }
        set master [[[$sink getInst] getMaster] getName]
        if {[regexp {^S?DFF|^SDF} $master] && [[$sink getMTerm] getName] eq "D"} {
          lappend found [$sink getInst]
        }
      }
      if {[llength $found] != 1} {
        utl::error FLW 932 "[$macro getName]/$pin drives [llength $found] registers, not one"
      }
      lappend registers [list $iterm [lindex $found 0]]
    }
    if {[llength $registers] != 128} {
      utl::error FLW 934 "[$macro getName] has [llength $registers] word registers, not 128"
    }

    # The registers' own clock gate, if they share one
    set clock_nets {}
    foreach entry $registers {
      foreach iterm [[lindex $entry 1] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict set clock_nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
    set gate NULL
    if {[dict size $clock_nets] == 1} {
      foreach iterm [[lindex [dict values $clock_nets] 0] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
    }
    lappend found_all [list $macro $registers $gate]
  }
  if {[llength $found_all] != 16} {
    utl::error FLW 935 "[llength $found_all] data macros found, not 16"
  }
  return $found_all
}

proc move_word_registers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set face_gap [expr {round(0.6 * $dbu)}]
  set moved 0
  set gates 0
  foreach column [word_registers $block] {
    lassign $column macro registers gate
    set box [$macro getBBox]

    # MY puts the pins on the east face, R0 on the west face
    set orient [$macro getOrient]
    if {$orient ni {MY R0}} {
      utl::error FLW 930 "data macro [$macro getName] has orientation $orient, not MY or R0"
    }
    set sx 0
    set sy 0
    foreach entry $registers {
      lassign $entry iterm reg
      lassign [$iterm getAvgXY] ok px py
      if {!$ok} {
        utl::error FLW 933 "[$macro getName]/[[$iterm getMTerm] getName] has no pin shape"
      }
      set width [[$reg getMaster] getWidth]
      set height [[$reg getMaster] getHeight]
      if {$orient eq "R0"} {
        set x [expr {[$box xMin] - $face_gap - $width}]
      } else {
        set x [expr {[$box xMax] + $face_gap}]
      }
      set y [expr {$py - $height / 2}]
      $reg setLocation $x $y
      incr sx $x
      incr sy $y
      incr moved
    }
    if {$gate ne "NULL"} {
      set n [llength $registers]
      $gate setLocation [expr {$sx / $n}] [expr {$sy / $n}]
      incr gates
    }
  }
  utl::info FLW 936 "$moved word registers and $gates clock gates moved beside their macros' read pins"
}
