# Routed database: the CORDIC tag flops get the RTL's names, written back in place
#
# Synthesis packs the tag pipeline (17 stages of 3 bits, an unpacked array in rtl/cordic.sv) into one
# 51-bit word and names its flops tag[0][0] to tag[0][50], where the RTL comparison of sign-off looks
# for tag[stage][bit]. On the run 006 database that comparison left 153 RTL registers (51 of them tag
# bits) without a partner and 1,636 registers unmatched; with flop k named tag[k/3][k%3]
# it passed on the same database. Nothing but the instance names changes.

read_db $::env(MINYAR_DB)
set block [ord::get_db_block]

set width 3
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_cordic_fit\.u_cordic\.tag\\\[0\\\]\\\[(\d+)\\\](\$.*)$} $name -> flat suffix]} {
    continue
  }
  if {$flat < $width} {
    continue
  }
  set stage [expr {$flat / $width}]
  set bit [expr {$flat % $width}]
  set new_name "u_cordic_fit.u_cordic.tag\\\[$stage\\\]\\\[$bit\\\]$suffix"
  if {[$block findInst $new_name] ne "NULL"} {
    utl::error FLW 981 "Flop $name can't be renamed: $new_name exists."
  }
  $inst rename $new_name
  incr renamed
}

# Either synthesis packed all 17 stages or none.
if {$renamed != 0 && $renamed != 48} {
  utl::error FLW 982 "Expected 48 packed tag flops, renamed $renamed."
}
utl::report "Register names: $renamed CORDIC tag flops renamed"
write_db $::env(MINYAR_DB)
