# REBUFFER CHAINS
# Setup repair can string buffers in series on a side path, one more on
# each pass, until that path is the worst: after the tree of run 015, 70
# sg13g2_buf_1 cells named rebuffer* stood in one chain between
# u_packet.u_builder.status_index[0] and itself (-4.87 ns). A chain is a run
# of at least min_length rebuffer* cells, each of which drives only the next
# one, packed closer than max_pitch um a cell on average (the half perimeter
# of the box around the chain's cells, over their number). Repeaters on a
# long wire, which also form such runs, stand farther apart and are kept:
# removing every run of four or more after global route took run 015 from
# -2.37 to -6.15 ns. Every cell of a packed chain is removed, which joins
# the chain's driver to its loads again; repair then runs again on the
# paths it leaves.
proc ::rebuffer_chain_cells {min_length {max_pitch 20.0}} {
  set block [ord::get_db_block]
  # next: the rebuffer cell that a rebuffer cell alone drives
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
  set cells {}
  dict for {first following} $next {
    if {[dict exists $has_previous $first]} continue
    set chain [list $first]
    set name $first
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] < $min_length} continue
    set xs {}
    set ys {}
    foreach cell $chain {
      lassign [[$block findInst $cell] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span / [llength $chain] < $max_pitch} {
      lappend cells {*}$chain
    }
  }
  return $cells
}

proc ::remove_rebuffer_chains {min_length} {
  set names [::rebuffer_chain_cells $min_length]
  # remove_buffers with no argument removes every buffer, the tree's too.
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "rebuffer chains of $min_length or more: [llength $names] cells removed"
  return [llength $names]
}
