# The open items of signoff/pending (or of the file that PENDING names), for
# the project's own checks: a miss whose key is listed there is reported as
# open, not failed, and stays in the list until it is closed.
proc pending_listed {key} {
  set file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      return 1
    }
  }
  return 0
}
