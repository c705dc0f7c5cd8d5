# Routed database: the CORDIC pipeline flops that synthesis packs get the RTL's names, written back in
# place
#
# Synthesis packs the tag pipeline (17 stages of 3 bits, an unpacked array in rtl/cordic.sv) into one
# 51-bit word and names its flops tag[0][0] to tag[0][50], where the RTL comparison of sign-off looks
# for tag[stage][bit]. On the run 006 database that comparison left 153 RTL registers (51 of them tag
# bits) without a partner and 1,636 registers unmatched; with flop k named tag[k/3][k%3]
# it passed on the same database.
#
# Since the RTL of commit 0a6cb22 it also packs the angle pipeline z (17 stages of 16 bits) two stages
# to a word: z[e][k] is stage 2e + k/16, bit k%16, and z[8] holds stage 16 alone. The fan-in of the
# flops on run 015's final database shows it: z[0][16] takes z[0][0] alone (stage 1 bit 0 from stage 0
# bit 0), z[0][31] takes z[0][13] to z[0][15] with rotate[0] and y[0][21], and z[1][5] takes rotate[1]
# and y[1][21]. Left so, the comparison paired z[e][k] with the RTL's z[e][k] and found 842 registers
# whose next states differ. Nothing but the instance names changes.

read_db $::env(MINYAR_DB)
set block [ord::get_db_block]
set prefix {u_cordic_fit\.u_cordic\.}

# flops of one array as dicts of entry, bit and name suffix, by instance
proc array_flops {array} {
  global block prefix
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}${array}\\\\\\\[(\\d+)\\\\\\\]\\\\\\\[(\\d+)\\\\\\\](\\\$.*)\$" [$inst getName] -> entry bit suffix]} {
      dict set flops $inst [list $entry $bit $suffix]
    }
  }
  return $flops
}

# Renames to the names that map_name gives, through temporary names, since a new name can be an old
# one of another flop.
proc rename_flops {array flops map_name} {
  global block
  set renames {}
  dict for {inst place} $flops {
    lassign $place entry bit suffix
    lassign [$map_name $entry $bit] stage stage_bit
    set new_name "u_cordic_fit.u_cordic.${array}\\\[$stage\\\]\\\[$stage_bit\\\]$suffix"
    if {$new_name ne [$inst getName]} {
      lappend renames $inst $new_name
    }
  }
  foreach {inst new_name} $renames {
    $inst rename "[$inst getName]_renaming"
  }
  foreach {inst new_name} $renames {
    if {[$block findInst $new_name] ne "NULL"} {
      utl::error FLW 981 "Flop [$inst getName] can't be renamed: $new_name exists."
    }
    $inst rename $new_name
  }
  return [expr {[llength $renames] / 2}]
}

proc tag_place {entry bit} {
  return [list [expr {$bit / 3}] [expr {$bit % 3}]]
}

proc z_place {entry bit} {
  return [list [expr {2 * $entry + $bit / 16}] [expr {$bit % 16}]]
}

# A packed array has a bit beyond the RTL's width. Either synthesis packed a whole array or none of it.
proc packed {flops width} {
  dict for {inst place} $flops {
    if {[lindex $place 1] >= $width} {
      return 1
    }
  }
  return 0
}

set tags [array_flops tag]
set tag_renamed 0
if {[packed $tags 3]} {
  if {[dict size $tags] != 51 || [llength [lsort -unique [lmap {inst place} $tags {lindex $place 0}]]] != 1} {
    utl::error FLW 982 "Expected 51 packed tag flops in one word, found [dict size $tags]."
  }
  set tag_renamed [rename_flops tag $tags tag_place]
}

set angles [array_flops z]
set z_renamed 0
if {[packed $angles 16]} {
  if {[dict size $angles] != 272} {
    utl::error FLW 983 "Expected 272 packed z flops, found [dict size $angles]."
  }
  set z_renamed [rename_flops z $angles z_place]
}

utl::report "Register names: $tag_renamed CORDIC tag flops and $z_renamed z flops renamed"
write_db $::env(MINYAR_DB)
