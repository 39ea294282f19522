# ============================================================================
# placed_faults.sdc : planted constraint faults for the placed checks
# ============================================================================

# A port that the design does not have
set_input_delay 100 -clock clk [get_ports in_spare]

# An output left without its budget
unset_output_delay -clock clk [get_ports rpt_valid]
