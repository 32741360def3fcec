# words: --used TABLE and --golden NETLIST where a metal-only change uses
# spares, then netlist, output, top module and the output ports to take off
set table {}
set golden {}
while {[string match --* [lindex $argv 0]]} {
  set argv [lassign $argv option value]
  switch -- $option {
    --used { set table $value }
    --golden { set golden $value }
    default { error "unknown option $option" }
  }
}
lassign $argv source output top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

# port list of the top module
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> span]} {
  error "$source holds no module $top"
}
set names [lmap name [split [string range $text {*}$span] ,] { string trim $name }]
foreach port $ports {
  if {$port ni $names} {
    error "$top in $source has no port $port"
  }
}
set kept [lmap name $names { if {$name in $ports} continue; set name }]
set text [string replace $text {*}$span [join $kept ", "]]

# Each port becomes a wire of its width, so that its drivers stay in place
# and nothing else changes.
foreach port $ports {
  set declaration "(\\n\[ \\t\]*)output(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;"
  if {[regsub $declaration $text "\\1wire\\2$port;" text] != 1} {
    error "$top in $source declares no output $port"
  }
}

# Spare cells (spare_<cluster>_<cell>) have open outputs and tied inputs
# and serve no function, so they are taken out and counted here.
set instance {\n[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+(spare_[0-9]+_[A-Za-z0-9_]+)[ \t]*\(([^;]*)\);}
if {$table eq ""} {
  set spares [regsub -all $instance $text "" text]
  puts "$output: $spares spare cells taken out, which serve no function"
} else {
  source [file join [file dirname [info script]] spare_table.tcl]
  set used [read_spare_table $table]
  if {[llength [dict get $used errors]]} {
    error [join [dict get $used errors] \n]
  }
  set uses [dict get $used uses]

  # spares of the netlist, each with its pins' nets
  set spans [dict create]
  set pins [dict create]
  foreach {span name_span body_span} [regexp -all -indices -inline $instance $text] {
    set name [string range $text {*}$name_span]
    dict set spans $name $span
    dict set pins $name [dict create]
    foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} [string range $text {*}$body_span]] {
      dict set pins $name $pin [string trim $net]
    }
  }
  dict for {name use} $uses {
    if {![dict exists $spans $name]} {
      error "$name of $table is not in $source"
    }
  }

  # The tie cells and clock leaf buffers that drive a used spare stay, or
  # its tied inputs and its clock would be left undriven.
  set kept [dict keys $uses]
  set kept_nets [concat {*}[lmap name $kept { dict values [dict get $pins $name] }]]
  set feeding 0
  set grown 1
  while {$grown} {
    set grown 0
    dict for {name connections} $pins {
      if {$name in $kept || ![regexp {^spare_[0-9]+_(tie|clock)_} $name]} continue
      foreach driver {L_LO X} {
        if {[dict exists $connections $driver] && [dict get $connections $driver] in $kept_nets} {
          lappend kept $name
          lappend kept_nets {*}[dict values $connections]
          incr feeding
          set grown 1
          break
        }
      }
    }
  }

  # A used spare register takes the name of its RTL register in the golden
  # netlist, so that the pair is the table's and not one that the checker
  # finds by itself. A name that the golden lacks fails here.
  set names [dict create]
  dict for {name rtl} [dict get $used registers] {
    if {$golden eq ""} {
      error "$name of $table pairs with $rtl, but no golden netlist is given"
    }
    if {![info exists golden_text]} {
      set file [open $golden]
      set golden_text [read $file]
      close $file
    }
    set declaration {\n[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+\\?(NAME(?:\$[^ \t\n(]*)?)[ \t]*\(}
    set quoted [regsub -all {[][{}()*+?.\\^$|]} $rtl {\\&}]
    set found [regexp -all -inline [string map [list NAME $quoted] $declaration] $golden_text]
    set registers [lsort -unique [lmap {- register} $found { set register }]]
    if {[llength $registers] != 1} {
      error "$golden holds [llength $registers] registers of $rtl ([join $registers {, }]), not one"
    }
    set register [lindex $registers 0]
    set quoted [regsub -all {[][{}()*+?.\\^$|]} $register {\\&}]
    if {[regexp [string map [list NAME $quoted] {[ \t]\\?NAME[ \t]*\(}] $text]} {
      error "$source holds $register already, beside $name"
    }
    dict set names $name $register
  }

  # last span first, so that the earlier spans stay where they are
  set removed 0
  foreach name [lreverse [dict keys $spans]] {
    lassign [dict get $spans $name] start end
    if {[dict exists $names $name]} {
      set span [string range $text $start $end]
      set at [expr {[string first " $name" $span] + 1}]
      set span [string replace $span $at [expr {$at + [string length $name] - 1}] "\\[dict get $names $name] "]
      set text [string replace $text $start $end $span]
    } elseif {$name ni $kept} {
      set text [string replace $text $start $end]
      incr removed
    }
  }
  puts "$output: $removed unused spare cells taken out, which serve no function;\
    [dict size $uses] used spares of $table and $feeding tie and clock cells that feed them kept"
  dict for {name register} $names {
    puts "$output: $name renamed $register, its register in $golden"
  }
}

set file [open $output w]
puts -nonewline $file $text
close $file
