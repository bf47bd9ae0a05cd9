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
  # SE and SI stay open until the floorplan and the chain stitching.
  foreach flavor {L SL R} {
    foreach drive {1 2 3} {
      yosys chtype -map DFFHQNx${drive}_ASAP7_75t_$flavor SDFHx${drive}_ASAP7_75t_$flavor
    }
  }
}

source $::env(SCRIPTS_DIR)/synth.tcl
