# ==============================================================
# common.tcl
# Procedures shared by the steps of ECO 1
# ==============================================================

# Cones are compared by their structure in two ways. The support of
# a net is the set of flop outputs, clock gates, memories and ports that
# its cone reads. Its signature adds the function of each gate and its
# inputs in a canonical order, with buffers passed through and drive
# strength ignored. Synthesis maps unchanged logic differently once any
# part of the design changes, so equal supports make an unchanged cone,
# and signatures show which cones were mapped again. Every signature and
# support is one entry in cone_table, so that two are equal exactly when
# their numbers are.
interp recursionlimit {} 20000
array set cone_table {}
set cone_count 0

proc cone_intern {key} {
  global cone_table cone_count
  if {![info exists cone_table($key)]} {
    set cone_table($key) [incr cone_count]
  }
  return $cone_table($key)
}

proc cone_is_cut {master} {
  global cone_cut_masters
  set name [$master getName]
  if {![info exists cone_cut_masters($name)]} {
    set cone_cut_masters($name) [$master isBlock]
    foreach pattern $::env(ECO_CUT_CELLS) {
      if {[string match $pattern $name]} {
        set cone_cut_masters($name) 1
      }
    }
  }
  return $cone_cut_masters($name)
}

# Yosys appends the flop's internal cell type to its RTL name
# (tick_count[0]$_SDFF_PP0_), and a changed register can take another.
proc cone_rtl_name {inst} {
  regsub {\$_[A-Z0-9_]+$} [$inst getName] {} name
  return $name
}

proc cone_plain {name} {
  return [string map {\\ {}} $name]
}

# Function of a kit cell: its name without drive strength and threshold
proc cone_function {master} {
  regsub {x[0-9]+(p[0-9]+)?f?_ASAP7_75t_[A-Z]+$} [$master getName] {} function
  return $function
}

proc cone_is_signal {pin} {
  return [expr {[[$pin getMTerm] getSigType] ni {POWER GROUND}}]
}

# A pattern of the settings as a regular expression: * stands for any
# text, % for an index, which is captured or, if given, taken as it is.
proc cone_pattern {pattern {index ""}} {
  regsub -all {[][{}()*+?.\\^$|]} $pattern {\\&} expression
  set number [expr {$index eq "" ? {([0-9]+)} : $index}]
  return "^[string map [list {\*} .* % $number] $expression]\$"
}

proc cone_matches {patterns name} {
  foreach pattern $patterns {
    if {[regexp [cone_pattern $pattern] [cone_plain $name]]} {
      return 1
    }
  }
  return 0
}

# ==============================================================
# Netlist
# ==============================================================

# Drivers of every net and the cut cells by RTL name, under a tag
proc cone_load {tag block} {
  upvar #0 cone_driver_$tag driver
  upvar #0 cone_cut_$tag cut
  array set driver {}
  array set cut {}
  foreach inst [$block getInsts] {
    if {[cone_is_cut [$inst getMaster]]} {
      set name [cone_rtl_name $inst]
      if {[info exists cut($name)]} {
        error "cones: two cut cells named [cone_plain $name] in $tag"
      }
      set cut($name) $inst
    }
    foreach pin [$inst getITerms] {
      if {[$pin getIoType] ne "OUTPUT" || ![cone_is_signal $pin]} continue
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      if {[info exists driver([$net getName])]} {
        error "cones: [$net getName] has several drivers in $tag"
      }
      set driver([$net getName]) $pin
    }
  }
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] eq "INPUT" && $net ne "NULL"} {
      set driver([$net getName]) $port
    }
  }
}

proc cone_is_port {object} {
  return [string match *dbBTerm $object]
}

# Driver of a net that the copy stops at: a port or a cut cell's pin
proc cone_is_leaf {object} {
  if {[cone_is_port $object]} {
    return 1
  }
  return [cone_is_cut [[$object getInst] getMaster]]
}

# Inputs of an AND-OR cell are grouped by letter (A1 A2, B1 B2, C).
# Pins of one group, and groups of one size, are interchangeable. So are
# all inputs of a plain AND, OR, XOR or majority gate. Any other cell
# keeps its pin names.
proc cone_canonical {function inputs} {
  if {[regexp {^(NAND|NOR|AND|OR|XOR|XNOR|MAJ)[0-9]*$} $function]} {
    return [lsort [dict values $inputs]]
  }
  if {![regexp {^(AO|OA)I?[0-9]+$} $function]} {
    return $inputs
  }
  set groups [dict create]
  foreach {pin value} $inputs {
    dict lappend groups [string index $pin 0] $value
  }
  set sorted [lmap group [dict values $groups] {lsort $group}]
  return [lsort -command {apply {{a b} {
    expr {[llength $a] != [llength $b] ? [llength $a] - [llength $b] : [string compare $a $b]}
  }}} $sorted]
}

# Signature and support of a net, by tag
proc cone_net {tag net} {
  upvar #0 cone_signature_$tag signature
  upvar #0 cone_support_$tag support
  upvar #0 cone_driver_$tag driver
  set name [$net getName]
  if {[info exists signature($name)]} {
    if {$signature($name) eq "visiting"} {
      error "cones: combinational loop through [cone_plain $name] in $tag"
    }
    return $signature($name)
  }

  set key ""
  if {![info exists driver($name)]} {
    set key undriven
  } elseif {[cone_is_port $driver($name)]} {
    set key "port [$driver($name) getName]"
  } else {
    set pin $driver($name)
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[cone_is_cut $master]} {
      set key "cut [cone_rtl_name $inst] [[$pin getMTerm] getName]"
    }
  }
  if {$key ne ""} {
    set signature($name) [cone_intern $key]
    set support($name) [cone_support [list $signature($name)]]
    return $signature($name)
  }

  set signature($name) visiting
  set function [cone_function $master]
  set inputs {}
  set leaves {}
  foreach input [$inst getITerms] {
    if {[$input getIoType] ne "INPUT" || ![cone_is_signal $input]} continue
    set input_net [$input getNet]
    if {$input_net eq "NULL"} {
      lappend inputs [[$input getMTerm] getName] none
      continue
    }
    set value [cone_net $tag $input_net]
    lappend inputs [[$input getMTerm] getName] $value
    lappend leaves {*}$::cone_leaves($support([$input_net getName]))
  }
  if {$function eq "BUF"} {
    set signature($name) [lindex $inputs 1]
    set support($name) $support([$input_net getName])
    return $signature($name)
  }
  set signature($name) [cone_intern "$function [[$pin getMTerm] getName] [cone_canonical $function $inputs]"]
  set support($name) [cone_support [lsort -integer -unique $leaves]]
  return $signature($name)
}

# A support is interned with its sorted leaves
proc cone_support {leaves} {
  set id [cone_intern "support $leaves"]
  set ::cone_leaves($id) $leaves
  return $id
}

# Signature and support of every input of every cut cell, and of the
# outputs, keyed by RTL name and pin
proc cone_value {tag net} {
  upvar #0 cone_support_$tag support
  if {$net eq "NULL"} {
    return {none none}
  }
  set signature [cone_net $tag $net]
  return [list $signature $support([$net getName])]
}

proc cone_endpoints {tag block} {
  upvar #0 cone_cut_$tag cut
  set endpoints [dict create]
  foreach name [array names cut] {
    foreach pin [$cut($name) getITerms] {
      if {[$pin getIoType] ne "INPUT" || ![cone_is_signal $pin]} continue
      dict set endpoints [list $name [[$pin getMTerm] getName]] [cone_value $tag [$pin getNet]]
    }
  }
  foreach port [$block getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      dict set endpoints [list port [$port getName]] [cone_value $tag [$port getNet]]
    }
  }
  return $endpoints
}

# Gates of the fan-in of a net up to the cut cells and ports, and to
# the nets for which the command stop, if given, says yes
proc cone_gates {tag net gates_name {stop ""}} {
  upvar #0 cone_driver_$tag driver
  upvar $gates_name gates
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set name [$net getName]
    if {![info exists driver($name)] || [cone_is_leaf $driver($name)]} continue
    if {$stop ne "" && [{*}$stop $net]} continue
    set inst [$driver($name) getInst]
    if {[dict exists $gates [$inst getName]]} continue
    dict set gates [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [cone_is_signal $input] && [$input getNet] ne "NULL"} {
        lappend stack [$input getNet]
      }
    }
  }
}

# ==============================================================
# Database
# ==============================================================

# Everything that the patch creates or whose pins it changes carries
# the property eco1, which the later steps read. A net is marked before
# its pins change, and loses its wires then, since a wire may name a pin
# that is about to go.
set unrouted 0
proc mark {object} {
  if {[odb::dbIntProperty_find $object eco1] eq "NULL"} {
    odb::dbIntProperty_create $object eco1 1
  }
  if {[string match *dbNet $object] && [$object getWire] ne "NULL"} {
    odb::dbWire_destroy [$object getWire]
    incr ::unrouted
  }
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      return $pin
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
