set kit [file normalize $env(KIT_DIR)]
set out [file normalize $env(REFERENCE_OUT)]

proc read_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

# A cell group ends at the brace that closes its first one.
proc group_end {text start} {
  set depth 0
  set position $start
  while {[regexp -start $position -indices {[{}]} $text match]} {
    set position [lindex $match 0]
    if {[string index $text $position] eq "\{"} {
      incr depth
    } elseif {[incr depth -1] == 0} {
      return $position
    }
    incr position
  }
  error "reference views: a cell group of $path has no closing brace"
}

set channel [open $env(BANNED_LIST)]
set banned {}
foreach line [split [string trim [read $channel]] \n] {
  dict set banned [lindex $line 0] 1
}
close $channel

# BANNED CELLS AT TT
# Sign-off reads the first synthesis against the typical corner's Liberty, and the variant has
# no view of the banned cells that synthesis used. Each kit file at TT that holds banned cells
# gives a library of its own with its header and those cells, renamed so that it stands beside
# the variant's file of the same name.
file delete -force $out
file mkdir $out
set written 0
foreach path [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_TT_nldm_*]] {
  set text [read_text $path]
  set first [string first "\n  cell (" $text]
  if {$first < 0 || ![regexp {library \(([^)]+)\)} $text -> library]} {
    error "reference views: $path has no library header or cell"
  }
  set cells {}
  foreach {whole name} [regexp -all -inline -line {^  cell \(([^)]+)\) \{} $text] {
    if {![dict exists $banned $name]} {
      continue
    }
    set start [string first "\n  cell ($name) \{\n" $text]
    append cells [string range $text $start [group_end $text $start]] \n
    incr written
  }
  if {$cells eq ""} {
    continue
  }
  set header [string map [list "library ($library)" "library (${library}_banned)"] [string range $text 0 [expr {$first - 1}]]]
  set channel [open $out/[regsub {\.lib(\.gz)?$} [file tail $path] {}]_banned.lib w]
  puts -nonewline $channel "$header\n$cells\}\n"
  close $channel
}
puts "reference views: $written banned cells at TT written to $env(REFERENCE_OUT)"
