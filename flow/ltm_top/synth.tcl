# Synthesis with clock gates and scan flops
# The stock script has no step around flop mapping, so its dfflibmap command is wrapped here.
# 'yosys -import' keeps a command that already exists.
proc dfflibmap {args} {
  # Registers with a synchronous reset over their enable are left ungated by clockgate, so every
  # reset still reaches its flops. SE is tied low here and joined to scan_en in the floorplan.
  yosys clockgate -pos ICGx2_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8
  yosys dfflibmap {*}$args

  # Every flop becomes the scan flop of the same drive here rather than in the database, because
  # the crossing constraints name register instances, and a rebuilt instance would drop them.
  # SE is tied low and SI takes the flop's own output until the floorplan and the chain stitching
  # join them, so the synthesized netlist is a complete circuit in every mode.
  set map_file $::env(OBJECTS_DIR)/scan_flop_map.v
  set map [open $map_file w]
  foreach flavor {L SL R} {
    foreach drive {1 2 3} {
      puts $map "module DFFHQNx${drive}_ASAP7_75t_$flavor (input D, input CLK, output QN);"
      puts $map "  SDFHx${drive}_ASAP7_75t_$flavor _TECHMAP_REPLACE_ (.D(D), .CLK(CLK), .SE(1'b0), .SI(QN), .QN(QN));"
      puts $map "endmodule"
    }
  }
  close $map
  yosys techmap -map $map_file
}

source $::env(SCRIPTS_DIR)/synth.tcl
