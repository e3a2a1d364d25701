# Sequencer clock tree, after the tree builder

source $::env(FLOW_LIB)/cts_post.tcl

# Give each SRAM's clock pins a buffer of their own beside the leaf they were
# hung on, driven from the leaf's input, so that they arrive with the leaf's
# flops but no longer load them. The count RAM's two clock pins take 50 fF,
# five times the flops of a leaf, and in run 013 a flop on that leaf saw
# 61.2 ps of clock slew at TT against the limit of 60.
proc split_macro_leaves { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set split 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    # The macro's clock pins, by the leaf net they hang on
    set by_net [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal] } {
        continue
      }
      dict lappend by_net [$net getName] $iterm
    }
    dict for {net_name iterms} $by_net {
      set leaf_net [$block findNet $net_name]
      set leaf ""
      set others 0
      foreach pin [$leaf_net getITerms] {
        if { [$pin isOutputSignal] } {
          set leaf [$pin getInst]
        } elseif { [$pin getInst] ne $inst } {
          incr others
        }
      }
      if { $leaf eq "" || $others == 0 || ![string match BUF* [[$leaf getMaster] getName]] } {
        continue
      }
      set parent_net [[$leaf findITerm A] getNet]
      set name "clkbuf_macro_[$inst getName]"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent_net
      [$buffer findITerm Y] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [$leaf getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "[$inst getName]: [llength $iterms] clock pins from [$leaf getName] to $name"
      incr split
    }
  }
  return $split
}

if { [split_macro_leaves] > 0 } {
  detailed_placement
  check_placement -verbose
}
