# Hand-off view summary

lassign $argv views top names
set logs [lrange $argv 3 end]
set lines {}
foreach log $logs {
    set file [open $log r]
    lappend lines {*}[lsearch -all -inline -regexp [split [read $file] "\n"] {^views: .*(loaded|FAIL)}]
    close $file
}

# Judge each view by every line that names it
set rows {}
set failed 0
set width [tcl::mathfunc::max 4 {*}[lmap name $names {string length $name}]]
foreach name $names {
    set path $views/$name
    set pattern "(^|\[ ,/\])[string map {. \\.} $name](\[ ,:\]|$)"
    set named [lsearch -all -inline -regexp $lines $pattern]
    if {![file exists $path]} {
        set verdict missing
    } elseif {[llength [lsearch -all -regexp $named {^views: FAIL}]]} {
        set verdict FAIL
    } elseif {[llength [lsearch -all -regexp $named { loaded}]]} {
        set verdict loaded
    } else {
        set verdict "not read"
    }
    if {$verdict ne "loaded"} {
        incr failed
    }
    puts "views: $name $verdict"
    lappend rows [format "%-*s %12s  %s" $width $name [expr {[file exists $path] ? [file size $path] : "-"}] $verdict]
}

# Write the summary
set file [open $views/views.txt w]
puts $file "Hand-off views of $top in $views\n"
puts $file [format "%-*s %12s  %s" $width file bytes check]
puts $file [join $rows "\n"]
puts $file "\nWhat the checks printed:\n"
puts $file [join $lines "\n"]
close $file
puts "views: wrote $views/views.txt, [expr {[llength $names] - $failed}] of [llength $names] views loaded"
exit [expr {$failed > 0}]
