# Shared steps of the view scripts
source flow/common.tcl
set_thread_count 4

set level $::env(VIEWS_LEVEL)
set views $::env(VIEWS_DIR)
set odb $::env(VIEWS_ODB)

# Puts a comment that names the generator on a written view's first line
proc label_view {path comment} {
    set file [open $path]
    set body [read $file]
    close $file
    set file [open $path w]
    puts $file $comment
    puts -nonewline $file $body
    close $file
}
