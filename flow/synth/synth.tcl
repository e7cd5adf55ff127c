# ============================================================================
# synth.tcl : Yosys synthesis of one level to the slow corner
# ============================================================================

yosys -import

set flow_dir  $::env(FLOW_DIR)
set design    $::env(DESIGN)
set out_dir   $::env(OUT_DIR)
set hierarchy [expr {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)}]

source $flow_dir/settings/platform.tcl
source $flow_dir/settings/$design/synth.tcl

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -lib $cell_lib(slow)
read_liberty -lib $sram_lib(slow)

# The simulator accepts a signal used above its declaration, so synthesis
# does too, to read the same sources.
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions --keep-hierarchy --allow-use-before-declare]
foreach module $synth(blackboxes) {
    lappend slang_args --blackboxed-module $module
}
foreach {name value} $synth(parameters) {
    lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $design

# The reader keeps a black box's resolved parameters on its instances, and
# the netlist reader of OpenROAD cannot parse them. A hardened block is built
# with the same values, so the listed parameters are dropped.
if {[info exists synth(blackbox_parameters)]} {
    foreach module $synth(blackboxes) {
        foreach name $synth(blackbox_parameters) {
            setparam -unset $name t:$module
        }
    }
}

# Synchronizer and scan enable stages stay plain flip-flops, so they are
# marked before the hierarchy goes away and listed for the scan replacement.
foreach module $synth(sync_module) {
    setattr -set ase_sync_stage 1 $module/t:*
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Modules are mapped apart and flattened afterwards, so every mapped cell
# keeps its unit in its name and placement regions can find it by pattern.
scratchpad -set flatten.separator /
synth -top $design -extra-map +/choices/kogge-stone.v -run :fine
synth -top $design -extra-map +/choices/kogge-stone.v -run fine: -noabc

chformal -remove
delete t:\$print

# Registers take the name of the signal they drive, before mapping.
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

techmap -map $platform_dir/cells_latch.v
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero

set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

abc -script $flow_dir/synth/abc_delay.script -liberty $cell_lib(slow) {*}$dont_use_args \
    -constr $constraint_file -D [expr {int($synth(period_ns) * 1000)}]

# Mapped cells have private names, which the netlist writer numbers
# without their path. They are named inside their module before the
# hierarchy is flattened, so every name keeps its unit.
if {!$hierarchy} {
    set index 0
    foreach line [split [tee -q -s result.string ls] \n] {
        if {![regexp {^\s+(\S+)$} $line -> module]} {
            continue
        }
        yosys cd $module
        foreach cell [tee -q -s result.string select -list c:\$*] {
            yosys rename [string range $cell [expr {[string first / $cell] + 1}] end] "_[incr index]_"
        }
        yosys cd ..
    }
    flatten
}

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell

check -assert -mapped

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

if {$hierarchy} {
    tee -q -o $out_dir/reports/synth_units.json stat -json -liberty $cell_lib(slow)
    exit
}

tee -q -o $out_dir/reports/synth_stat.txt stat -liberty $cell_lib(slow)

set channel [open $out_dir/1_synth.sync w]
foreach cell [tee -q -s result.string select -list a:ase_sync_stage=1] {
    puts $channel [string range $cell [expr {[string first / $cell] + 1}] end]
}
close $channel

write_verilog -noexpr -nohex -nodec -noattr $out_dir/1_synth.v
