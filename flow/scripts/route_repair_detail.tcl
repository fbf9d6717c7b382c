source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_4_repair_placed.odb
set block [ord::get_db_block]

# DETAILED ROUTE
# A pin without an access point stops the router with DRT-1231, on a net that was not touched: on full-3 beside a
# new cell, in record-5 on a register 126 um from the only new cell. That net's wires go too, the database is
# written again, and the stage starts another session, at most three in all (flow/backend.mk).
set_thread_count $::env(ROUTE_REPAIR_THREADS)
set route_log $::env(REPORTS_DIR)/5_4_repair_route.log
set retry $::env(RESULTS_DIR)/5_4_repair_retry
file delete $retry
if {[catch {tee -file $route_log [list detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt \
        -droute_end_iter 64 -verbose 1]} error]} {
    set names {}
    set log [open $route_log]
    foreach line [split [read $log] \n] {
        if {![string match *DRT-1231* $line]} {
            continue
        }
        foreach word [regexp -all -inline {[^\s(),]+} $line] {
            if {[set net [$block findNet $word]] ne "NULL"} {
                lappend names $word
            } elseif {[set iterm [$block findITerm $word]] ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend names [[$iterm getNet] getName]
            }
        }
    }
    close $log
    set names [lsort -unique $names]
    if {![llength $names]} {
        error $error
    }
    utl::warn FLW 983 "Detailed route stopped on [llength $names] nets without pin access: [join $names {, }];\
        their wires go and the route starts again in a new session"
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    orfs_write_db $::env(RESULTS_DIR)/5_4_repair_placed.odb
    close [open $retry w]
    exit 1
}

# FILL
check_antennas
filler_placement $::env(ROUTE_REPAIR_FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
