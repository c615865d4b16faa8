yosys -import

source flow/asap7.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set out $::env(RESULTS)

# cells and macros as black boxes
set libs {}
foreach vt $synth_vt {
    lappend libs {*}[kit_liberty $vt SS]
}
foreach lib $libs {
    read_liberty -lib $lib
}
read_liberty -lib $sram_liberty
set seq_lib [lindex [kit_liberty [lindex $synth_vt 0] SS] end]

# Scan flops come in with the swap and clock gates only through the wrapper.
set dont_use_args {}
foreach pattern [concat $dont_use SDF* ICG*] {
    lappend dont_use_args -dont_use $pattern
}

# read rtl
read_slang -D SYNTHESIS --ignore-assertions --top $design \
    -G NUM_BANKS=$::env(NUM_BANKS) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# memories to flops, word by word
# The synth script's memory_share would fold each bank queue's eight 40-bit slots
# into two 160-bit rows, and the flops would take the rows' names (entry[1][0]
# would hold slot 4), which pair the wrong registers with the RTL.
yosys proc
memory -nowiden

# The generic abc pass and the kit's adder map are left out, so that abc maps the
# whole datapath against the SS liberty in one pass.
synth -flatten -top $design -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# flops take the names of the registers that they hold
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops to DFFHQN, swapped for SDFH after the floorplan
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# combinational mapping
set lib_args {}
foreach lib $libs {
    if {![string match *_SEQ_* $lib]} {
        lappend lib_args -liberty $lib
    }
}
# abc sizes for a BUFx2 driver and about four gate loads
set constr [file join $out abc.constr]
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
abc {*}$lib_args {*}$dont_use_args -constr $constr -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $port_buffer A Y

# reports and netlist
tee -o $out/synth_check.txt check
set stat_args {}
foreach lib [concat $libs $sram_liberty] {
    lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -nohex -nodec $out/synth.v
