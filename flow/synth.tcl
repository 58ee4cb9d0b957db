# ============================================================================
# synth.tcl   flat Yosys synthesis of stk for sky130hd
# ============================================================================

yosys -import

set start_ms [clock milliseconds]

set out_dir build/synth
if {[info exists ::env(OUT_DIR)]} {
    set out_dir $::env(OUT_DIR)
}
file mkdir $out_dir

set rotators 1
if {[info exists ::env(ROTATORS)]} {
    set rotators $::env(ROTATORS)
}
if {![string is integer -strict $rotators] || $rotators < 1 || $rotators > 3} {
    error "ROTATORS must be 1, 2 or 3, not '$rotators'"
}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# Map against the slow corner, because sign-off and the stage budget are
# both set at ss_100C_1v60 and ABC then sizes the paths that bind there.
set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

# Keep every SRAM instance even where no output is read yet, so that the
# floorplan and the SDC always find all eight
setattr -mod -set keep 1 sky130_sram_2kbyte_1rw1r_32x512_8

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

set rtl_files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
set rtl_incs  [exec python3 -c {import json; print(" ".join("-I" + d for d in json.load(open("design.json"))["inc"] or []))}]

read_verilog -sv {*}$rtl_incs {*}$rtl_files
hierarchy -check -top stk -chparam ROTATORS $rotators
design -save elaborated

# ----------------------------------------------------------------------------
# Mapping settings
# ----------------------------------------------------------------------------

# Adders use Kogge-Stone carry lookahead and no full-adder cells, because a
# kit fa cell takes about 1.2 ns at the slow corner. Booth multipliers are
# left out, because they made the worst slow-corner path 2.8 ns longer.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Enable and scan flops are kept out, so that scan insertion can swap plain
# flops for sdfxtp and recirculation stays in ordinary muxes.
set dont_use {*probe* *lpflow* *__edf* *__sedf* *__sdf*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

set constr $out_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $handle "set_load 5"
close $handle

# Delay-driven mapping with area recovery, with no retiming, so that every
# register stays where the RTL puts it.
set abc_args [list -liberty $cell_lib -constr $constr {*}$dont_use_args \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"]

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# A hierarchical mapping sizes each module of the top level. Modules below
# a unit are folded into it, so every unit row holds its own subtree. The
# flat netlist comes out smaller, because constants and equal registers are
# then shared across unit boundaries.
set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
    if {$module ne "stk" && [string trim [tee -q -s result.string select -list stk/t:$module]] ne ""} {
        lappend units $module
        setattr -mod -set keep_hierarchy 1 $module
    }
}
flatten
synth -top stk -noabc -extra-map $carry_map -run coarse:check
dfflibmap -liberty $cell_lib {*}$dont_use_args
abc {*}$abc_args
opt_clean -purge

set report [open $out_dir/units.txt w]
puts $report [format "%-20s %-18s %9s %12s %8s" unit module instances cells_each cells]
set unit_total 0
set unit_instances 0
foreach unit $units {
    set instances [split [string trim [tee -q -s result.string select -list stk/t:$unit]] "\n"]
    set count [llength $instances]
    set cells [llength [split [string trim [tee -q -s result.string select -list $unit/c:*]] "\n"]]
    regsub {^\$paramod\\([^\\]+)\\.*$} $unit {\1} module
    set first [string map {stk/ ""} [lindex $instances 0]]
    puts $report [format "%-20s %-18s %9d %12d %8d" $first $module $count $cells [expr {$count * $cells}]]
    incr unit_total [expr {$count * $cells}]
    incr unit_instances $count
}

set glue [expr {[llength [split [string trim [tee -q -s result.string select -list stk/c:*]] "\n"]] - $unit_instances}]
puts $report [format "%-20s %-18s %9d %12d %8d" top stk 1 $glue $glue]
incr unit_total $glue
puts $report [format "%-20s %-18s %9s %12s %8d" total "" "" "" $unit_total]
close $report

# ----------------------------------------------------------------------------
# Flat generic synthesis
# ----------------------------------------------------------------------------

design -load elaborated

synth -top stk -flatten -noabc -extra-map $carry_map -run begin:check

# Latch check
select -assert-none t:\$_DLATCH* t:\$_DLATCHSR*

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

# Registers take the names of the nets they drive, so sign-off can pair them
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

# Only the clock gates hold latches
select -assert-none t:sky130_fd_sc_hd__dlx* t:sky130_fd_sc_hd__dlr*
check -assert -mapped

tee -q -o $out_dir/stat.txt stat -liberty $cell_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/stk.v

puts [format "synthesis of stk (ROTATORS = %d) took %.1f s" $rotators [expr {([clock milliseconds] - $start_ms) / 1000.0}]]
