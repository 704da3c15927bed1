# Synthesis of a metal-only patch onto the spare cells' masters

set kit $::env(PLATFORM_DIR)
set_thread_count 1

set libraries {}
foreach group {SIMPLE_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz AO_RVT_SS_nldm_211120.lib.gz \
    OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
  lappend libraries $kit/lib/NLDM/asap7sc7p5t_$group
}
read_liberty $libraries

# Only the masters that the spare groups hold
set_dont_use *
unset_dont_use $::env(SPARE_MASTERS)

read_slang -top $::env(SPARE_TOP) $::env(SPARE_RTL)
synthesize -goal area
write_netlist -flat $::env(SPARE_NETLIST)
report_results > $::env(SPARE_NETLIST).rpt
