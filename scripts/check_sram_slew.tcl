# ============================================================================
# check_sram_slew.tcl   SRAM address and mask slew at one corner
# ============================================================================

source $::env(CHECK_SETTINGS)

set corner      $::env(CHECK_CORNER)
set sdc         $::env(CHECK_SDC)
set mode        [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : [file rootname [file tail $sdc]]}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/sram_slew_${mode}_${corner}.rpt"}]
set slew_limit  0.15
set pin_pattern {^(addr0|addr1|wmask0)\[[0-9]+\]$}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# One corner per session, so that each read sees only its own delays
if {$corner ni {slow fast}} {
    error "CHECK_CORNER is $corner, expected slow or fast"
}
set corner_name [set ${corner}_corner]
define_corners $corner
read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner_name}.lib
read_liberty -corner $corner $::env(SRAM_LIB_DIR)/${sram_master}_${corner}.lib

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
read_sdc $sdc
set_propagated_clock [all_clocks]

# A routed database is read with the flow's extraction of this corner, and
# a placed one with the placement estimate
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CHECK_SPEF)]} {
    if {![file exists $::env(CHECK_SPEF)]} {
        error "check_sram_slew: CHECK_SPEF $::env(CHECK_SPEF) does not exist"
    }
    read_spef $::env(CHECK_SPEF)
} elseif {$routed} {
    error "check_sram_slew: routed database without an extraction (CHECK_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Address and mask pins
# ----------------------------------------------------------------------------

set pins  0
set over  {}
set worst 0.0
set worst_pin ""
set lines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![regexp $pin_pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} {
            error "check_sram_slew: $name is not connected"
        }
        set slew [get_property [get_pins $name] slew_max]
        if {![string is double -strict $slew]} {
            error "check_sram_slew: no slew at $name ('$slew')"
        }
        incr pins
        lappend lines [format "%-60s %.4f" $name $slew]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $slew_limit} {
            lappend over $name
        }
    }
}

# Eight macros with 9 + 9 + 4 such pins each
if {$pins != 176} {
    error "check_sram_slew: $pins address and mask pins found, expected 176"
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle "SRAM address and mask slew, mode $mode, corner $corner, limit $slew_limit ns"
puts $handle [join [lsort -real -decreasing -index 1 $lines] "\n"]
close $handle

set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "check_sram_slew %s %s: %d pins, worst %.3f ns at %s, %d over %.2f ns: %s" \
    $mode $corner $pins $worst $worst_pin [llength $over] $slew_limit $verdict]
if {[llength $over]} {
    exit 1
}
