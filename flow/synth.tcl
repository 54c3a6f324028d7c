# Chital-MTT synthesis
yosys -import

set top $::env(DESIGN_TOP)
set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports

# Collect the slow-corner libraries
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
    foreach lib [glob $::env(RUN_LIB_DIR)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_*.lib] {
        lappend cell_libs $lib
    }
}
set seq_lib [lindex [glob $::env(RUN_LIB_DIR)/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_*.lib] 0]
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib $cell_libs {
    read_liberty -lib -overwrite $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib -overwrite $lib
}

# Read the RTL
# Synthesis must repeat exactly. Three syntheses of the same inputs (runs 11 and 13, and a trial) gave three
# netlists: splitnets and techmap order new objects by their addresses, and the parser and opt_clean run on
# threads. The parser runs on one thread here, the make recipe runs Yosys with YOSYS_MAX_THREADS=1 and
# address randomisation off (setarch -R), and the design is sorted after each step; two trials from
# different build folders then gave the same netlist.
read_slang -D SYNTHESIS --top $top -G NUM_WALKS=$::env(NUM_WALKS) \
    --ignore-assertions --threads 1 {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# Map register arrays to word registers
# Port widening merged array words into wider ones and renamed their registers, so that the final netlist's
# registers no longer matched the RTL's by name (run 06). The arrays are mapped here with widening off, and
# the words are split into bits at once: a word that keeps only one bit would otherwise lend its register the
# word's name (u_walker.slot_access_q[0] for slot_access_q[0][0], run 09).
yosys proc
memory -nowiden
splitnets
sort

# Elaborate and flatten
# FSM recoding is off, so that state registers keep the RTL's bits (u_walker.req_op_q became one-hot, run 09).
synth -top $top -flatten -noabc -nofsm -run :fine
opt -purge
sort

# Map arithmetic to fast adders
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge
sort

# Keep register names
splitnets
sort
yosys rename -wire
opt_clean
sort

# Gate the clocks of flops that share an enable
# The test enable is tied low here and joined to scan_en at placement, with the scan flops.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
opt_clean
sort

# Map flops
dfflibmap -liberty $seq_lib {*}$dont_use
opt
sort

# Map logic for delay
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
set abc_libs {}
foreach lib $cell_libs {
    if {![string match *SEQ* $lib]} {
        lappend abc_libs -liberty $lib
    }
}
abc -D $::env(ABC_DELAY_PS) -constr $constraints {*}$abc_libs {*}$dont_use
splitnets
sort
opt_clean -purge
sort

# Tie constants
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
sort

# Check and report
tee -o $reports/synth_check.txt check -mapped
set stat_libs {}
foreach lib $cell_libs {
    lappend stat_libs -liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    lappend stat_libs -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_libs

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
