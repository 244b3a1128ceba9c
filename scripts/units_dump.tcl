# ============================================================================
# units_dump.tcl : instance boxes and net connectivity of a layout
# ============================================================================

# UNITS_DB names the database, UNITS_DUMP the text file written.
read_db $::env(UNITS_DB)

set block [ord::get_db_block]
set out   [open $::env(UNITS_DUMP) w]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    global units
    return [format %.3f [expr {$value / $units}]]
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

set die [$block getDieArea]
puts $out [join [list die [microns [$die xMin]] [microns [$die yMin]] \
                     [microns [$die xMax]] [microns [$die yMax]]] \t]

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

# Fill and taps carry no logic and are left out.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set box [$inst getBBox]
    puts $out [join [list inst [$inst getName] [$master getName] $type \
                         [microns [$box xMin]] [microns [$box yMin]] \
                         [microns [$box xMax]] [microns [$box yMax]]] \t]
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# One line per signal net: its drivers, then its loads. A port is written
# as its name after a colon. Scan inputs and enables are left out, so that
# the chains do not join the units.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers {}
    set loads   {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} {
            lappend drivers $name
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
            lappend loads $name
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers :[$bterm getName]
        } else {
            lappend loads :[$bterm getName]
        }
    }
    puts $out [join [list net [$net getName] [join $drivers " "] [join $loads " "]] \t]
}

close $out
