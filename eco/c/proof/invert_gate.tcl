lassign $argv source target name liberty

# CELLS OF THE LIBRARY
# Output pins of every cell, and which cells hold state.
set channel [open $liberty]
set cell ""
set pin ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
        set outputs($cell) {}
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*direction\s*:\s*"?output} $line] && $cell ne ""} {
        lappend outputs($cell) $pin
    } elseif {[regexp {^\s*(ff|latch|statetable)\s*\(} $line] && $cell ne ""} {
        set stateful($cell) 1
    }
}
close $channel

# A gate becomes its complement, which inverts its output whatever its inputs.
set complements {
    and2 nand2 and3 nand3 and4 nand4 or2 nor2 or3 nor3 or4 nor4
    xor2 xnor2 a21o a21oi buf inv
}
foreach {first second} $complements {
    set partner($first) $second
    set partner($second) $first
}

proc complement_of {type} {
    global partner outputs
    if {![regexp {^(sg13g2_)([a-z0-9]+)_([0-9]+)$} $type -> prefix function drive]} {
        return ""
    }
    if {![info exists partner($function)]} {
        return ""
    }
    set other $prefix$partner($function)
    if {[info exists outputs(${other}_$drive)]} {
        return ${other}_$drive
    }
    set drives [lsort -integer [lmap cell [array names outputs ${other}_*] {
        lindex [split $cell _] end
    }]]
    if {[llength $drives] == 0} {
        return ""
    }
    return ${other}_[lindex $drives 0]
}

# INSTANCES
set channel [open $source]
set text [read $channel]
close $channel

set statements [split $text ";"]
set index 0
foreach statement $statements {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\((.*)\)\s*$} $statement -> type instance body]
        && [info exists outputs($type)]} {
        set instance [string trimleft $instance \\]
        set pins {}
        foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)} $body] {
            lappend pins $pin [string trimleft [string trim $net] \\]
        }
        set cells($instance) [list $index $type $pins]
    }
    incr index
}

proc nets_of {instance direction} {
    global cells outputs
    lassign $cells($instance) index type pins
    set nets {}
    foreach {pin net} $pins {
        if {($pin in $outputs($type)) == ($direction eq "output")} {
            lappend nets $net
        }
    }
    return $nets
}

# NAMED NET
# The name is that of a net, or else of a register whose output is taken.
set register ""
set net ""
foreach instance [array names cells] {
    foreach {pin candidate} [lindex $cells($instance) 2] {
        if {$candidate eq $name} {
            set net $name
        }
    }
    if {$instance eq $name || [string first "$name\$" $instance] == 0} {
        set register $instance
    }
}
if {$net eq "" && $register ne ""} {
    set net [lindex [nets_of $register output] 0]
}
if {$net eq ""} {
    puts stderr "invert_gate: no net or register $name in $source"
    exit 1
}

# The hold logic of the register that drives the net is left alone
set held {}
foreach instance [array names cells] {
    if {[info exists stateful([lindex $cells($instance) 1])] && $net in [nets_of $instance output]} {
        lappend held {*}[nets_of $instance input]
    }
}

# GATE THAT READS THE NET
set readers {}
foreach instance [lsort [array names cells]] {
    set type [lindex $cells($instance) 1]
    if {[info exists stateful($type)] || $net ni [nets_of $instance input]} {
        continue
    }
    if {[llength [lmap output [nets_of $instance output] { if {$output in $held} { set output } else continue }]] > 0} {
        continue
    }
    lappend readers $instance
}
set chosen ""
foreach instance $readers {
    if {[complement_of [lindex $cells($instance) 1]] ne ""} {
        set chosen $instance
        break
    }
}
if {$chosen eq ""} {
    puts stderr "invert_gate: no gate of a known complement reads $net (readers: $readers)"
    exit 1
}

# CHANGE
lassign $cells($chosen) index type pins
set other [complement_of $type]
set old_output [lindex $outputs($type) 0]
set new_output [lindex $outputs($other) 0]
set statement [lindex $statements $index]
regsub "^(\\s*)$type\\s" $statement "\\1$other " statement
regsub "\\.$old_output\\s*\\(" $statement ".$new_output\(" statement
lset statements $index $statement

set channel [open $target w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "invert_gate: $chosen ($type) reads $net and is now $other; readers: [join $readers {, }]"
