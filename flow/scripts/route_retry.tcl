# ROUTE WITH RETRIES
# The router can stop with DRT-1231 on a pin whose net kept its wires (runs 36, 38 and 44, in the
# route ECO and route mend stages); the named pins' nets then lose their wires and the route starts
# again, at most four times in all. Each attempt's log is LOG_PREFIX_N.log; STAGE names the stage in
# messages. Returns the number of attempts.
proc route_with_retries {block report log_prefix stage} {
  for {set attempt 1} {1} {incr attempt} {
    set route_log ${log_prefix}_$attempt.log
    utl::teeFileBegin $route_log
    set failed [catch {
      detailed_route -output_drc $report -verbose 1 -droute_end_iter 8
    } message]
    utl::teeFileEnd
    if {!$failed} {
      return $attempt
    }
    set channel [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {[llength $pins] == 0 || $attempt == 4} {
      error "$stage: detailed route stopped in attempt $attempt: $message"
    }
    foreach {- name} $pins {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$stage: DRT-1231 names $name, which is no connected pin of the top"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "$stage: DRT-1231 at $name, wires of [$net getName] removed, route starts again"
    }
  }
}
