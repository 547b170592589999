# ============================================================================
# scan_lengths.tcl  Chain lengths for the scan flush simulation
# ============================================================================
#
# tclsh scripts/scan_lengths.tcl REPORT NETLIST PLUSARGS

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {text} {
    puts "SCAN FLUSH: FAIL ($text)"
    exit 1
}

if {[llength $argv] != 3} {
    fail "usage: scan_lengths.tcl REPORT NETLIST PLUSARGS"
}
lassign $argv report_file netlist_file plusargs_file

# ----------------------------------------------------------------------------
# Stitching report
# ----------------------------------------------------------------------------

if {[catch {open $report_file} file]} {
    fail "cannot read $report_file"
}
array set length {}
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^chain (\d+)\s+flops\s+(\d+)\s+first \S+\s+last \S+$} $line -> chain flops]} {
        fail "$report_file line $number is not a chain: $line"
    }
    if {[info exists length($chain)]} {
        fail "$report_file lists chain $chain twice"
    }
    set length($chain) $flops
}
close $file

set total 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {![info exists length($chain)]} {
        fail "$report_file has no chain $chain"
    }
    incr total $length($chain)
}
if {[array size length] != $scan_chain_count} {
    fail "$report_file lists [array size length] chains, not $scan_chain_count"
}

# ----------------------------------------------------------------------------
# Scan flops in the netlist
# ----------------------------------------------------------------------------

if {[catch {open $netlist_file} file]} {
    fail "cannot read $netlist_file"
}
set flops [regexp -all {\.SCD\s*\(} [read $file]]
close $file
if {$flops != $total} {
    fail "$netlist_file has $flops scan flops, the chains $total"
}

set file [open $plusargs_file w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    puts $file "+scan_length$chain=$length($chain)"
}
close $file
puts "scan lengths: $scan_chain_count chains, $total flops"
