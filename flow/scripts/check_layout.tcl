foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FLOW_CHECK_DB)

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set failures {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name is not inside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend failures "$name is off the site grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] < [$second getName]} {
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend failures "[$first getName] overlaps [$second getName]"
            }
        }
    }
}

# CELLS
# Cells are held to legal sites and kept off the macros only once they are legalized.
if {$::env(FLOW_CHECK_LEGAL)} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set a [$inst getBBox]
        foreach macro $macros {
            set b [$macro getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend failures "[$inst getName] overlaps [$macro getName]"
            }
        }
    }
    set violations [check_placement -verbose]
    if {$violations ne "" && $violations > 0} {
        lappend failures "check_placement finds $violations violations"
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# Before legalization the cells' rails do not meet the grid yet, so only the grid and the macros are held to it.
set stage [expr {$::env(FLOW_CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$stage} message]} {
        lappend failures "$net: $message"
    }
}

if {[llength $failures]} {
    puts [join [lrange $failures 0 49] \n]
    utl::error FLW 943 "[llength $failures] layout failures"
}
utl::info FLW 944 "[llength $macros] macros legal, every supply pin connected"
