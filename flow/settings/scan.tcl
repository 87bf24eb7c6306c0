# ------------------------------------------------------------------
# scan.tcl  scan flop settings
# ------------------------------------------------------------------

set scan_enable_port  scan_en
set flop_pattern      {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$}
set scan_master       SDFHx%s_ASAP7_75t_%s
set scan_match        SDFH*

set chain_count       16
set scan_in_port      scan_in
set scan_out_port     scan_out
set port_buffer_match BUF*
set chain_cell_match  {BUF* INV*}
set clock_gate_match  ICG*

# Spare flops of an ECO stand off the chains while their clock is tied
set spare_match       spare_*
set tie_cell_match    TIE*
