# Clock tree preparation

# Take the macro clock pins off the clock net. The tree builder would otherwise put them on a macro tree of its
# own, which arrives well before the registers; cts_post.tcl hangs them on the built tree instead.
set block [ord::get_db_block]
set ::mee_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] in {clk wclk rclk}} {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        error "cts: [$inst getName]/[[$pin getMTerm] getName] is on no net"
      }
      lappend ::mee_macro_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [$net getName]]
      $pin disconnect
    }
  }
}
puts "cts: [llength $::mee_macro_clock_pins] macro clock pins taken off the tree"

# Estimate clock wires on M5, which has a third of the default clock resistance
set_wire_rc -clock -layer M5

# Let detailed placement in this stage search 60 um. The tree builder can leave a buffer on the core's top edge
# above the north macro row, 47 um tall, beyond the placer's default window of 27 um.
if {[info commands ::mee_detailed_placement] eq ""} {
  rename ::detailed_placement ::mee_detailed_placement
  proc ::detailed_placement {args} {
    ::mee_detailed_placement -max_displacement {60 60} {*}$args
  }
}

# Remove ctl_clk while the tree is built, so that the builder sees one clock through every gate. With ctl_clk
# defined, it finds no path to the control registers and delays the control clock gate by some 600 ps.
# cts_post.tcl reads the SDC again, which creates ctl_clk on the built tree.
delete_generated_clock [get_clocks ctl_clk]
