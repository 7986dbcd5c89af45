# Copies the track budget table into the floorplan document, between its markers
# Usage: tclsh insert_budget.tcl TABLE.rst DOCUMENT.rst

lassign $argv table_file doc_file
set begin ".. track budget begins"
set end ".. track budget ends"

set handle [open $doc_file]
set text [read $handle]
close $handle
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  error "$doc_file has no track budget markers"
}

set handle [open $table_file]
set table [string trim [read $handle]]
close $handle

set head [string range $text 0 [expr {$first + [string length $begin] - 1}]]
set tail [string range $text $last end]
set handle [open $doc_file w]
puts -nonewline $handle "$head\n\n$table\n\n$tail"
close $handle
