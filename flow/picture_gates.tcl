read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "$::env(PICTURE_DB) holds no clock gate of sg13g2_slgcp_1"
}

# spare clusters by their centres, and the revision cells
set clusters {}
set revisions {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $center
  } elseif {[regexp {^u_ring\\?\.u_revision_[0-9]$} [$inst getName]]} {
    lappend revisions $center
  }
}
if {[dict size $clusters] == 0 || [llength $revisions] != 4} {
  error "$::env(PICTURE_DB) holds [dict size $clusters] spare clusters and [llength $revisions] revision cells"
}

# highlights and labels work only in the full gui, which runs this script offscreen and returns
gui::show {
  # standard cells and macros are filled in two highlight colours with their outlines hidden, since the outlines of
  # some 40000 cells make a noisy picture of several hundred kB
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      gui::highlight_inst [$inst getName] 7
    } else {
      gui::highlight_inst [$inst getName] 5
    }
  }

  # gates and their gated clocks
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      error "clock gate [$gate getName] drives no gated clock"
    }
    gui::selection_add_net [$net getName]
    set box [$gate getBBox]
    set center [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
                  [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
    add_label -position $center -color white -size 20 "\u25cf"
    add_label -position $center -color red -size 14 "\u25cf"
  }

  # spare clusters as yellow squares, revision cells as a cyan R
  dict for {cluster centers} $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap center $centers { lindex $center 0 }]] / [llength $centers]}]
    set y [expr {[tcl::mathop::+ {*}[lmap center $centers { lindex $center 1 }]] / [llength $centers]}]
    add_label -position [list $x $y] -color yellow -size 11 "\u25a0"
  }
  add_label -position [lindex $revisions 0] -color cyan -size 20 "R"

  # save_image only warns when it cannot write
  file delete $::env(PICTURE_PNG)
  save_image -width 600 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/StdCells/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/Blockages false} \
    -display_option {Blockages/Placement false} \
    -display_option {Blockages/Routing false} \
    -display_option [list "Misc/Scale bar" false] \
    $::env(PICTURE_PNG)
  if {![file exists $::env(PICTURE_PNG)]} {
    error "no picture written to $::env(PICTURE_PNG)"
  }
} false
