# ============================================================================
# checks.tcl   constraint, placement and supply checks for CI
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)

set block    [ord::get_db_block]
set failures 0

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A warning while the SDC is read means a constraint matched nothing or was
# dropped, so it counts as an error here.
tee -variable sdc_log [list read_sdc $::env(SDC)]
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING STA-|^Warning:} $line]} {
        puts "FAIL  SDC: $line"
        incr failures
    }
}

source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Clock pins tied off in the RTL (port 1 of the vertex and attribute banks)
# show up as unclocked. They are listed, and only unconstrained endpoints fail.
check_setup -verbose -no_clock
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
foreach line [split $setup_log "\n"] {
    if {[regexp {unconstrained} $line]} {
        puts "FAIL  check_setup: $line"
        incr failures
    }
}
set unconstrained [find_timing_paths -unconstrained -path_delay max -group_path_count 1000]
foreach path $unconstrained {
    if {[get_property $path slack] eq "INF" || [get_property $path slack] eq ""} {
        puts "FAIL  unconstrained endpoint [get_full_name [get_property $path endpoint]]"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    puts "FAIL  check_placement: $message"
    incr failures
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$unconnected < 10} {
                puts "FAIL  supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
            incr unconnected
        }
    }
}
if {$unconnected} {
    puts "FAIL  $unconnected supply pins unconnected"
    incr failures
}
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL  check_power_grid $net: $message"
        incr failures
    }
}

if {$failures} {
    puts "checks: $failures failures"
    exit 1
}
puts "checks: passed"
