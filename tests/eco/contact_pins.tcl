# The ECO stage's pin check on the routed base: a met1 pin needs no
# contact, an li1 pin with its tie route's contact passes, and the same
# kind of pin on a tie net whose wires are taken away must fail.
source flow/settings.tcl
read_db $::env(FLOW_BUILD)/route.odb
source flow/eco_contacts.tcl

set block [ord::get_db_block]
set results {}

proc pin_of {inst_pattern pin} {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$::block getInsts]] {
    if {[string match $inst_pattern [$inst getName]]} { return [$inst findITerm $pin] }
  }
  error "no instance $inst_pattern"
}

set adder [pin_of "${spare_prefix}_g000_fa_1_*" A]
set inverter [pin_of "${spare_prefix}_g000_inv_1_*" A]
eco_record_contacts [$adder getNet]
set count [llength [eco_pin_contacts $adder]]
puts "met1 pin [eco_pin_key $adder]: $count contacts needed, passes"
lappend results [expr {$count == 0}]
set count [llength [eco_pin_contacts $inverter]]
puts "li1 pin [eco_pin_key $inverter]: $count base contacts, passes"
lappend results [expr {$count > 0}]

set bare [pin_of "${spare_prefix}_g001_inv_1_*" A]
odb::dbWire_destroy [[$bare getNet] getWire]
eco_record_contacts [$bare getNet]
if {[catch {eco_pin_contacts $bare} message]} {
  puts "li1 pin [eco_pin_key $bare] without its tie route: fails ($message)"
  lappend results 1
} else {
  puts "li1 pin [eco_pin_key $bare] without its tie route: passes"
  lappend results 0
}

if {[lsearch $results 0] < 0} {
  puts "PIN CHECK FOUND: met1 pin and contacted li1 pin pass, li1 pin without contact fails"
} else {
  puts "PIN CHECK MISSED: $results"
  exit 1
}
