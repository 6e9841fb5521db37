# the changed nets of the metal-only stage, routed in a scratch layout of the region around them, in which
# every other net is fixed wiring and each kept piece of a changed net is one of its pins
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(LENBOUND_SCRATCH)

set_routing_layers -signal met1-met4
set_global_routing_layer_adjustment met1-met4 0.3
global_route -guide_file $::env(LENBOUND_GUIDES) -verbose

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $::env(LENBOUND_DRC) -verbose 1
write_def $::env(LENBOUND_ROUTED)
