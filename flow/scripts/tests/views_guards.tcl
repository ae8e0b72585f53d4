# Bad-input runs of flow/scripts/write_views.tcl, to see two of its guards
# fail (make subcarrier-views-guards). Each case spoils one input of the
# script and then runs the script unchanged:
#   short_row    no path is found at the 160 ps input edge, so each check row
#                has four values for five edges: FLW-0959 must stop it.
#   no_template  the model that write_timing_model wrote has its template_1
#                renamed: FLW-0960 must stop it.
# The script must stop with the expected error and must not write its view.

set ::xpmc_guard_case $::env(XPMC_GUARD_CASE)
set ::xpmc_guard_slew ""

switch -- $::xpmc_guard_case {
  short_row {
    # The edge last set on the inputs is remembered, and path searches from
    # an input come back empty while it is 160 ps.
    rename ::set_input_transition ::xpmc_guard_set_input_transition
    proc ::set_input_transition { slew args } {
      set ::xpmc_guard_slew $slew
      return [::xpmc_guard_set_input_transition $slew {*}$args]
    }
    rename ::find_timing_paths ::xpmc_guard_find_timing_paths
    proc ::find_timing_paths { args } {
      if { $::xpmc_guard_slew == 160
           && ([lsearch -exact $args -rise_from] >= 0 || [lsearch -exact $args -fall_from] >= 0) } {
        return {}
      }
      return [::xpmc_guard_find_timing_paths {*}$args]
    }
  }
  no_template {
    rename ::write_timing_model ::xpmc_guard_write_timing_model
    proc ::write_timing_model { args } {
      ::xpmc_guard_write_timing_model {*}$args
      set path [lindex $args end]
      set stream [open $path]
      set text [read $stream]
      close $stream
      set stream [open $path w]
      puts -nonewline $stream [string map {template_1 template_one} $text]
      close $stream
    }
  }
  default {
    error "XPMC_GUARD_CASE must be short_row or no_template, not '$::xpmc_guard_case'"
  }
}
puts "XPMC GUARD CASE $::xpmc_guard_case"
source $::env(XPMC_GUARD_SCRIPT)
