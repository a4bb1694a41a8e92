# Trial, not part of the flow (run record 'Clock gate copies, the shards' register latency
# and the top's channel stage'): takes the delay buffers that the clock tree
# stage put at the shards' clock pins off a copy of the top's database.
# IN and OUT name the databases.
read_db $::env(IN)
set block [ord::get_db_block]
foreach shard {u_shard0 u_shard1 u_shard2 u_shard3} {
  set iterm [[$block findInst $shard] findITerm clk]
  while 1 {
    set net [$iterm getNet]
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver [$it getInst] }
    }
    if {$driver eq "" || ![string match clock_delay_* [$driver getName]]} {
      puts "$shard: driven by [expr {$driver eq "" ? "port" : [$driver getName]}] ([expr {$driver eq "" ? "" : [[$driver getMaster] getName]}])"
      break
    }
    set input [[$driver findITerm A] getNet]
    puts "$shard: removing [$driver getName] [[$driver getMaster] getName], [llength [$net getITerms]] pins on its net"
    $iterm disconnect
    $iterm connect $input
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    } else {
      puts "  buffer kept: other loads"
      break
    }
  }
}
write_db $::env(OUT)
