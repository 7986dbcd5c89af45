# Provisional abstract of sfs_search, from the planned outline and pin sides
# Usage: tclsh make_abstract.tcl SETTINGS PACKAGE OUT.lef OUT_STUB.v

lassign $argv settings_file package_file lef_file stub_file
source $settings_file

set package [open $package_file]
set taps 64
regexp {TAPS\s*=\s*(\d+)} [read $package] -> taps
close $package

# Ports, west to east along each edge
set north_ports {
  sample_valid 1 input
  sample_i 8 input
  sample_q 8 input
  sample_dwell 1 input
}
set south_ports [list \
  rst_n 1 input \
  test_mode 1 input \
  scan_en 1 input \
  scan_in 4 input \
  scan_out 4 output \
  clk_quarter 1 input \
  clk_half 1 input \
  clk_fast 1 input \
  dwell_start 1 output \
  dwell_cancel 1 output \
  dwell_bank 1 output \
  window_valid 1 input \
  window_bank 1 input \
  window_freq 16 input \
  window_step 12 input \
  window_beam 8 input \
  window_ready 1 output \
  ref_pass 2 output \
  ref_chips $taps input \
  peak_valid 1 output \
  peak_bank 1 output \
  peak_hyp 3 output \
  peak_offset 10 output \
  peak_i 16 output \
  peak_q 16 output \
  sffi_valid 1 output \
  sffi_bank 1 output \
  sffi_last 1 output \
  sffi_data 12 output \
  status 2 output]

# Snap the outline to the vertical tracks and the rows
set track_x 0.48
set row_height 3.78
set width [expr {round($abstract_width / $track_x) * $track_x}]
set height [expr {round($abstract_height / $row_height) * $row_height}]

proc bits {ports} {
  set names {}
  foreach {name size direction} $ports {
    if {$size == 1} {
      lappend names [list $name $direction]
    } else {
      for {set bit 0} {$bit < $size} {incr bit} { lappend names [list "$name\[$bit\]" $direction] }
    }
  }
  return $names
}

# Pins on vertical tracks spread evenly over a span
proc spread {pins span} {
  global track_x
  lassign $span from to
  set count [llength $pins]
  set step [expr {floor(($to - $from) / max($count - 1, 1) / $track_x) * $track_x}]
  set start [expr {ceil($from / $track_x) * $track_x}]
  set placed {}
  set index 0
  foreach pin $pins {
    lappend placed [concat $pin [expr {$start + $index * $step}]]
    incr index
  }
  return $placed
}

set out [open $lef_file w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $out "MACRO sfs_search"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN sfs_search 0 0 ;"
puts $out [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $out "  SYMMETRY X Y ;"

set half [expr {$abstract_pin_width / 2}]
foreach {edge ports span} [list south $south_ports $abstract_south_span north $north_ports $abstract_north_span] {
  foreach pin [spread [bits $ports] $span] {
    lassign $pin name direction x
    if {$edge eq "south"} {
      set y0 0.0
      set y1 $abstract_pin_depth
    } else {
      set y0 [expr {$height - $abstract_pin_depth}]
      set y1 $height
    }
    set use [expr {[string match clk_* $name] ? "CLOCK" : "SIGNAL"}]
    puts $out "  PIN $name"
    puts $out "    DIRECTION [string toupper $direction] ;"
    puts $out "    USE $use ;"
    puts $out "    PORT"
    puts $out "      LAYER $abstract_pin_layer ;"
    puts $out [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
    puts $out "    END"
    puts $out "  END $name"
  }
}

# Supply pins: alternating straps over the whole height
foreach {net use start} [list VDD POWER 0 VSS GROUND 1] {
  puts $out "  PIN $net"
  puts $out "    DIRECTION INOUT ;"
  puts $out "    USE $use ;"
  set x [expr {$abstract_supply_offset + $start * $abstract_supply_pitch / 2}]
  while {$x + $abstract_supply_width < $width} {
    puts $out "    PORT"
    puts $out "      LAYER $abstract_supply_layer ;"
    puts $out [format "        RECT %.3f 0.000 %.3f %.3f ;" $x [expr {$x + $abstract_supply_width}] $height]
    puts $out "    END"
    set x [expr {$x + $abstract_supply_pitch}]
  }
  puts $out "  END $net"
}

# The partition routes Metal1 to Metal5. The pin layer stays open along the
# two pin edges, so that the top can reach the pins from outside.
puts $out "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $out "    LAYER $layer ;"
  if {$layer eq $abstract_pin_layer} {
    set margin [expr {$abstract_pin_depth + 0.6}]
    puts $out [format "      RECT 0.000 %.3f %.3f %.3f ;" $margin $width [expr {$height - $margin}]]
  } else {
    puts $out [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
  }
}
puts $out "  END"
puts $out "END sfs_search\n\nEND LIBRARY"
close $out

# Port stub for synthesis of the top while the partition's RTL is not there
set out [open $stub_file w]
puts $out "// Ports of sfs_search, written with its provisional abstract"
puts $out "module sfs_search ("
set lines {}
foreach {name size direction} [concat $south_ports $north_ports] {
  set range [expr {$size == 1 ? "" : "\[[expr {$size - 1}]:0\] "}]
  lappend lines "  ${direction} wire ${range}${name}"
}
puts $out [join $lines ",\n"]
puts $out ");\nendmodule"
close $out
