set case_level lulua_fec

# a flow setting that lets the partition route on M7
set signal_layers M2-M7
