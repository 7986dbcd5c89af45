# Instance paths of the synchronizer modules, for the scan stitching

set out_dir $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(SYNTH_MACROS) {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}

set sync_modules {sfs_sync sfs_reset_sync}
# Patterns, since a partition may hold no sfs_sync at all
set_keep_hierarchy [lmap name $sync_modules { string cat $name * }]
read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_FILES)
write_elaborated_rtl -keep_hier $out_dir/hierarchy.v

# Modules and the instances that each holds
set handle [open $out_dir/hierarchy.v]
set text [read $handle]
close $handle
set children [dict create]
set current ""
foreach line [split $text "\n"] {
  if {[regexp {^module\s+(\S+?)\s*[(#;]} $line -> name]} {
    set current $name
    dict set children $current {}
  } elseif {$current ne "" && [regexp {^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> module instance]} {
    dict lappend children $current [list $module [string trimleft $instance \\]]
  }
}

proc module_kind {name kinds} {
  foreach kind $kinds {
    if {$name eq $kind || [string match "${kind}\$*" $name] || [string match "${kind}__*" $name]} { return $kind }
  }
  return ""
}

set found {}
set pending [list [list $env(SYNTH_TOP) ""]]
while {[llength $pending]} {
  lassign [lindex $pending 0] module path
  set pending [lrange $pending 1 end]
  if {![dict exists $children $module]} continue
  foreach child [dict get $children $module] {
    lassign $child child_module instance
    set child_path [expr {$path eq "" ? $instance : "$path.$instance"}]
    if {[module_kind $child_module $sync_modules] ne ""} {
      lappend found $child_path
    } else {
      lappend pending [list $child_module $child_path]
    }
  }
}

set handle [open $out_dir/synchronizers.txt w]
foreach path [lsort $found] { puts $handle $path }
close $handle
puts "synchronizers: [llength $found] instances"
