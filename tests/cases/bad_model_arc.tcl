# ============================================================================
# bad_model_arc.tcl   timing views with one setup arc 50 ps too short
# ============================================================================
# Written by the project as a bad input for scripts/check_context.tcl, which
# must then fail. Copies the views in IN_VIEWS to OUT_VIEWS and takes 50 ps
# off both setup constraints of in_valid in the slow corner's late model.

set in_views  $::env(IN_VIEWS)
set out_views $::env(OUT_VIEWS)
set model     stk_ss_100C_1v60.lib

file delete -force $out_views
file mkdir $out_views
foreach file [glob -directory $in_views *] {
    file copy $file $out_views
}

set channel [open $in_views/$model r]
set lines [split [read $channel] "\n"]
close $channel

set pin ""
set type ""
set edited 0
set out {}
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {timing_type\s*:\s*(\w+)} $line -> type
    if {$pin eq "in_valid" && $type eq "setup_rising"
        && [regexp {^(\s*)values\("([-0-9.]+)"\)} $line -> indent value]} {
        set line [format {%svalues("%.5f");} $indent [expr {$value - 0.050}]]
        incr edited
    }
    lappend out $line
}
if {$edited != 2} {
    error "bad_model_arc: edited $edited constraints of in_valid, expected 2"
}

set channel [open $out_views/$model w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "bad_model_arc: in_valid setup constraints 50 ps shorter in $out_views/$model"
