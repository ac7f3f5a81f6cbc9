# B stepping: the root-request mask wired from spare cells

# The slots come from the mask's description and the spares from the map
# that the trial wrote (ECO_MAP). The database refuses to connect a pin of a
# dont_touch cell or net, so the flag is lifted on each spare and tie net
# that is used and set again once it is wired. Every net of the start whose
# pins change is listed in touched, and every new net in made.
source [file join [file dirname [info script]] b_mask.tcl]

# Read the map
set spare_of {}
set stream [open $::env(ECO_MAP)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] slot instance function
  dict set spare_of $slot $instance
}
close $stream

# Find a net, or make it where the mask owns it
set made {}
proc mask_net {name} {
  global block made
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "eco: no net $name in the start"
    }
    set net [odb::dbNet_create $block $name]
    lappend made $net
  }
  return $net
}

# Wire each slot's spare
set used {}
set tie_nets {}
foreach slot $slots {
  lassign $slot name functions anchor pins output
  if {![dict exists $spare_of $name]} {
    error "eco: the map gives no spare for $name"
  }
  set inst [$block findInst [dict get $spare_of $name]]
  if {$inst eq "NULL" || ![$inst isDoNotTouch]} {
    error "eco: [dict get $spare_of $name] is no dont_touch spare cell"
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old isDoNotTouch]} {
        $old setDoNotTouch 0
        dict set tie_nets [$old getName] $old
      }
      lappend touched $old
      $iterm disconnect
    }
    set net [mask_net $net_name]
    if {$net ni $made} {
      lappend touched $net
    }
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        error "eco: the output of [$inst getName] is wired already"
      }
      $iterm connect [mask_net $output]
    }
  }
  lappend used $inst
}

# Move each arbiter's request pins onto the mask
foreach bank [dict keys $arbiter_sinks] {
  dict for {lane pins} [dict get $arbiter_sinks $bank] {
    set eligible [mask_net eco_eligible_${bank}_$lane]
    foreach pin $pins {
      lappend touched [$pin getNet]
      $pin disconnect
      $pin connect $eligible
    }
  }
}

# Set dont_touch back
foreach inst $used {
  $inst setDoNotTouch 1
}
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}
set touched [lsort -unique $touched]
puts "eco: [llength $used] spares wired, [llength $made] nets made, [llength $touched] nets of the start rewired, [dict size $tie_nets] tie nets among them"
