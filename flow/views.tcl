# Hand-off views of a level

# MEE_CHECK_DB is the final database, MEE_SPEF its parasitics, MEE_VIEWS the folder, MEE_CORNER SS or FF. Each
# corner's Liberty is written in a session of its own, because with both corners loaded the fast view gets the
# slow clock-to-output.
set platform $::env(MEE_FLOW_HOME)/platforms/asap7
set corner $::env(MEE_CORNER)
set views $::env(MEE_VIEWS)
file mkdir $views
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_*.lib*] \
  [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(MEE_CHECK_DB)
read_spef $::env(MEE_SPEF)

# Read the functional constraints on the built tree. Note that the model then counts the SDC's port drivers
# into its arcs.
set ::clock_tree_built 1
read_sdc constraints/mee_func.sdc
read_sdc constraints/mee_func_case.sdc
set_propagated_clock [all_clocks]

# Write the timing model, and the abstract once
write_timing_model -library_name mee_$corner -cell_name mee $views/mee_$corner.lib
puts "views: wrote $views/mee_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/mee.lef
  write_verilog $views/mee.v
  write_sdc -no_timestamp $views/mee.sdc
  puts "views: wrote the abstract, netlist and SDC"
}
