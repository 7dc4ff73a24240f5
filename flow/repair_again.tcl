# A second setup repair on the legalised placement, then legalisation again
#
# The placement's repair works on the unlegalised placement, and the legalisation after it moves cells: in run r18
# the worst slack was -39.5 ps in repair's own log and -48.5 ps once legalised. This pass repairs the paths again
# with the parasitics of the legal placement (r18: -48.5 ps to -29.6 ps, hold slack still positive).

puts "repair_again: worst slack before, legalised"
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
estimate_parasitics -placement
puts "repair_again: after the second repair, legalised"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
