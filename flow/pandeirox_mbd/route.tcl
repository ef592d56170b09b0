set lowest_signal_layer Metal1
# Global routing keeps two thirds of Metal2 free, because a crowded Metal2 slows the detailed route most.
set routing_adjustments {
  Metal2 0.65
  Metal3 0.5
  Metal4-Metal5 0.15
}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
