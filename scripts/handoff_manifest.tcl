# usage: tclsh scripts/handoff_manifest.tcl LIST FOLDER MANIFEST [RELEASE]
# LIST has a row for each file of FOLDER, a path or glob pattern and a
# note.  Every row must match a file that is not empty, and every file in
# the folders that the rows name must match a row.
lassign $argv list_file folder manifest release
foreach path [list $list_file $folder] {
    if {![file exists $path]} {
        puts "ERROR missing $path"
        exit 2
    }
}

set rows {}
set channel [open $list_file]
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign [split $line \t] pattern note
    if {$note eq ""} {
        puts "ERROR no note for $pattern in $list_file"
        exit 2
    }
    lappend rows $pattern $note
}
close $channel

# files of each row
set failures {}
set listed {}
set levels {}
foreach {pattern note} $rows {
    lappend levels [lindex [file split $pattern] 0]
    set found [lsort [glob -nocomplain -types f -directory $folder $pattern]]
    if {![llength $found]} {
        puts "FAIL missing $folder/$pattern"
        lappend failures $pattern
    }
    foreach path $found {
        if {[file size $path] == 0} {
            puts "FAIL empty $path"
            lappend failures $pattern
        }
        dict set listed $path $note
    }
}

# files that no row lists
foreach level [lsort -unique $levels] {
    set pending [list $folder/$level]
    while {[llength $pending]} {
        set pending [lassign $pending directory]
        lappend pending {*}[glob -nocomplain -types d -directory $directory *]
        foreach path [glob -nocomplain -types f -directory $directory *] {
            if {![dict exists $listed $path]} {
                puts "FAIL unlisted $path"
                lappend failures $path
            }
        }
    }
}

file delete $manifest
if {[llength $failures]} {
    puts "handoff_manifest FAIL [llength $failures] rows or files"
    exit 1
}
set channel [open $manifest.part w]
if {$release ne ""} {
    puts $channel "# levin-bwm $release"
}
puts $channel "file\tbytes\tsha256\tnote"
dict for {path note} $listed {
    set sum [lindex [exec sha256sum $path] 0]
    set name [string range $path [string length $folder/] end]
    puts $channel "$name\t[file size $path]\t$sum\t$note"
}
close $channel
file rename -force $manifest.part $manifest
puts "handoff_manifest PASS [dict size $listed] files in $manifest"
