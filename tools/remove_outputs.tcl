lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

# PORT LIST
set header_pattern "module\\s+\\\\?${top}\\s*\\((\[^;\]*)\\)\\s*;"
if {![regexp -indices $header_pattern $text header list]} {
    puts stderr "remove_outputs: no module $top in $source"
    exit 1
}
set names [lmap name [split [string range $text {*}$list] ","] { string trim $name }]
foreach port $ports {
    if {$port ni $names} {
        puts stderr "remove_outputs: $top has no port $port"
        exit 1
    }
}
set kept [lmap name $names { if {$name in $ports} continue; set name }]
set text [string replace $text {*}$list [join $kept ",\n    "]]

# DECLARATIONS
# Each output becomes a wire of the same width, so its drivers stay in place.
foreach port $ports {
    set pattern "(^|\\n)(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
    if {[regsub $pattern $text "\\1\\2wire\\3 $port;" text] != 1} {
        puts stderr "remove_outputs: no output declaration of $port"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
