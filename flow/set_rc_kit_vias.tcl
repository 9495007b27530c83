source $::env(PLATFORM_DIR)/setRC.tcl

# VIAS
# The platform's estimates give every via a tenth of the resistance in the technology LEF.
# Placement, repair and the flow's extraction take the LEF's values here instead, as sign-off does.
foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
}
