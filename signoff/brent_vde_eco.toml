#------------------------------------------------------------------------------
# brent_vde_eco.toml  Sign-off configuration of the top's metal-only ECO
#------------------------------------------------------------------------------
# Release 1.1's interrupt change, made on the base top's spare cells. The same
# locked limits and settings as the base top; the design is the patched copy
# of the sources, and the layout the ECO's. The partitions are release 1.0's.
include = ["signoff/brent_vde.limits.toml", "signoff/brent_vde_power.toml",
           "signoff/brent_vde_common.toml"]
design  = "build/eco/design.json"

[vars]
setup_views = "build/vde_setup/views"
lane_views  = "build/vde_lane/views"
setup_gds   = "build/vde_setup/final/vde_setup.gds"
lane_gds    = "build/vde_lane/final/vde_lane.gds"

# The reference netlist is the patched RTL synthesized as the base was.
[files]
synth = "build/brent_vde_eco/synth/brent_vde.v"
def   = "build/brent_vde_eco/final/brent_vde.def"
gds   = "build/brent_vde_eco/final/brent_vde.gds"

# A metal-only change: the base's cells, fill, clock tree, pins and outline
# stay as the base top's final layout has them.
[frozen]
start  = "build/brent_vde/final/brent_vde.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
# The three spare flops that the ECO takes become registers of the register
# file and carry their names, so that the equivalence checker and the benches
# find them; each keeps its master, place, clock net and scan chain. The
# names follow the map (build/brent_vde_eco/eco_map.txt) of the present base.
except = ["spare_07_flop_2", "spare_07_flop_3", "spare_11_flop_2",
          "u_axi_regs.irq_status_q[2]$_DFF_P_", "u_axi_regs.hold_sample_q$_DFF_P_",
          "u_axi_regs.irq_enable_q[2]$_DFFE_PP_"]
reason = "spare flops spare_07_flop_2, spare_07_flop_3 and spare_11_flop_2 renamed to the registers irq_status_q[2], irq_enable_q[2] and hold_sample_q that they now hold (same cell, place, clock leaf and scan position)"
