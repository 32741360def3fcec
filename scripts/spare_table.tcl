# The connection table of a metal-only change, as spare_table.py reads it:
# a dict of uses (spare to use), registers (spare to RTL register) and
# errors, each error a line that fails the check.
proc read_spare_table {path} {
  set table [dict create uses {} registers {} errors {}]
  if {![file readable $path]} {
    dict lappend table errors "$path cannot be read"
    return $table
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file

  set header {}
  set pins {}
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} continue
    set fields [lmap field [split $text ,] { string trim $field }]
    if {$header eq ""} {
      set header $fields
      if {$fields ne {instance pin net use rtl}} {
        dict lappend table errors "$path:$number: header is '$text', not instance,pin,net,use,rtl"
        return $table
      }
      continue
    }
    set where "$path:$number"
    if {[llength $fields] != 5 || [string first \" $text] >= 0} {
      dict lappend table errors "$where: '$text' is not five plain fields"
      continue
    }
    lassign $fields instance pin net use rtl
    if {$instance eq "" || $pin eq "" || $net eq ""} {
      dict lappend table errors "$where: instance, pin and net are required"
      continue
    }
    if {$use ni {logic register buffer hold rewire}} {
      dict lappend table errors "$where: use '$use' is none of buffer, hold, logic, register, rewire"
      continue
    }
    if {[list $instance $pin] in $pins} {
      dict lappend table errors "$where: $instance/$pin has a row already"
      continue
    }
    lappend pins [list $instance $pin]
    set spare [regexp {^spare_[0-9]+_} $instance]
    if {$use eq "rewire" && $spare} {
      dict lappend table errors "$where: $instance is a spare, so its use is not rewire"
      continue
    }
    if {$use ne "rewire" && !$spare} {
      dict lappend table errors "$where: $instance is no spare, so its use is rewire"
      continue
    }
    if {$rtl ne "" && $use ne "register"} {
      dict lappend table errors "$where: rtl '$rtl' on a row of use $use"
      continue
    }
    if {$use ne "rewire"} {
      set uses [dict get $table uses]
      if {[dict exists $uses $instance] && [dict get $uses $instance] ne $use} {
        dict lappend table errors "$where: $instance is used as [dict get $uses $instance] on an earlier row"
        continue
      }
      dict set table uses $instance $use
    }
    if {$rtl ne ""} {
      set registers [dict get $table registers]
      if {[dict exists $registers $instance] && [dict get $registers $instance] ne $rtl} {
        dict lappend table errors "$where: $instance pairs with [dict get $registers $instance] on an earlier row"
        continue
      }
      dict set table registers $instance $rtl
    }
  }
  if {$header eq ""} {
    dict lappend table errors "$path has no header line"
  }
  set paired [dict create]
  foreach instance [lsort [dict keys [dict get $table registers]]] {
    set rtl [dict get $table registers $instance]
    if {[dict exists $paired $rtl]} {
      dict lappend table errors "$path: [dict get $paired $rtl] and $instance both pair with $rtl"
    }
    dict set paired $rtl $instance
  }
  dict for {instance use} [dict get $table uses] {
    if {$use eq "register" && ![dict exists [dict get $table registers] $instance]} {
      dict lappend table errors "$path: register $instance names no RTL register in the rtl column"
    }
  }
  return $table
}
