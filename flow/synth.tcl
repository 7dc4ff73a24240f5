# Synthesis of mee
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map to LVT only. SLVT stays available to the repair steps of the back end.
lappend lib_dont_use_args -dont_use *_ASAP7_75t_SL
set abc_args [list -script $abc_script {*}$lib_args {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)]

# Elaborate and flatten
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$::env(SYNTH_ARGS) -extra-map $kogge_stone
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) -extra-map $kogge_stone
chformal -remove
delete {t:$print}
opt -purge

# Gate the clock of every group of enabled flops. SE is tied low here and joined to scan_en after floorplan.
clockgate -pos $::env(MEE_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(MEE_CLOCK_GATE_MIN_FLOPS)

# Name flops after their registers
splitnets
yosys rename -wire t:*DFF*

# Map flops, latches and logic
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie cells and port buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
