# Hand-placed mutants of FRAME_SATURATED, its status bus bit and the STATUS read
#
# Each entry replaces the text old, which must occur exactly once, by new in
# one file of the patched sources (paths relative to the copy). An entry with
# survives = "reason" is a mutant that no bench can catch, and says why.

# Frame-sync delay
[[mutant]]
name = "swap_seen_stuck_0"
file = "rtl/demand_acc.sv"
old = "swap_seen <= swap;"
new = "swap_seen <= 1'b0;"

[[mutant]]
name = "swap_seen_inverted"
file = "rtl/demand_acc.sv"
old = "swap_seen <= swap;"
new = "swap_seen <= ~swap;"

[[mutant]]
name = "update_on_swap"
file = "rtl/demand_acc.sv"
old = "if (swap_seen) begin"
new = "if (swap) begin"

# In-frame flag
[[mutant]]
name = "flag_set_lost"
file = "rtl/demand_acc.sv"
old = "frame_flag <= frame_flag | ((macro_report_write & macro_saturates) != 4'd0);"
new = "frame_flag <= frame_flag & ((macro_report_write & macro_saturates) != 4'd0);"

[[mutant]]
name = "flag_event_inverted"
file = "rtl/demand_acc.sv"
old = "frame_flag <= frame_flag | ((macro_report_write & macro_saturates) != 4'd0);"
new = "frame_flag <= frame_flag | ((macro_report_write & macro_saturates) == 4'd0);"

[[mutant]]
name = "flag_hold_lost"
file = "rtl/demand_acc.sv"
old = "frame_flag <= frame_flag | ((macro_report_write & macro_saturates) != 4'd0);"
new = "frame_flag <= ((macro_report_write & macro_saturates) != 4'd0);"

[[mutant]]
name = "flag_clear_stuck_1"
file = "rtl/demand_acc.sv"
old = """
        frame_flag <= 1'b0;
      end else"""
new = """
        frame_flag <= 1'b1;
      end else"""

# FRAME_SATURATED update and hold
[[mutant]]
name = "update_flag_lost"
file = "rtl/demand_acc.sv"
old = "frame_saturated <= frame_flag | ((macro_report_write & macro_saturates) != 4'd0);"
new = "frame_saturated <= ((macro_report_write & macro_saturates) != 4'd0);"

[[mutant]]
name = "update_event_lost"
file = "rtl/demand_acc.sv"
old = "frame_saturated <= frame_flag | ((macro_report_write & macro_saturates) != 4'd0);"
new = "frame_saturated <= frame_flag;"

[[mutant]]
name = "update_event_inverted"
file = "rtl/demand_acc.sv"
old = "frame_saturated <= frame_flag | ((macro_report_write & macro_saturates) != 4'd0);"
new = "frame_saturated <= frame_flag | ((macro_report_write & macro_saturates) == 4'd0);"

[[mutant]]
name = "hold_lost"
file = "rtl/demand_acc.sv"
old = """
      end else
        frame_flag <= frame_flag | ((macro_report_write & macro_saturates) != 4'd0);"""
new = """
      end else begin
        frame_saturated <= 1'b0;
        frame_flag <= frame_flag | ((macro_report_write & macro_saturates) != 4'd0);
      end"""

# Resets
[[mutant]]
name = "swap_seen_reset_1"
file = "rtl/demand_acc.sv"
old = "swap_seen <= 1'b0;"
new = "swap_seen <= 1'b1;"
survives = "equivalent, proved by make formal-swap-seen-reset. write_valid is reset with it, so no write lands in the first cycle after a core reset, and the extra update there copies the cleared flag into the cleared bit"

[[mutant]]
name = "flag_reset_1"
file = "rtl/demand_acc.sv"
old = """
      frame_flag <= 1'b0;
      frame_saturated <= 1'b0;"""
new = """
      frame_flag <= 1'b1;
      frame_saturated <= 1'b0;"""

[[mutant]]
name = "frame_saturated_reset_1"
file = "rtl/demand_acc.sv"
old = """
      frame_saturated <= 1'b0;
    end else begin
      swap_seen <= swap;"""
new = """
      frame_saturated <= 1'b1;
    end else begin
      swap_seen <= swap;"""

# Status bus
[[mutant]]
name = "status_114_stuck_0"
file = "rtl/gully_sched.sv"
old = "assign status_data = {frame_saturated, start_wave,"
new = "assign status_data = {1'b0, start_wave,"

[[mutant]]
name = "status_114_stuck_1"
file = "rtl/gully_sched.sv"
old = "assign status_data = {frame_saturated, start_wave,"
new = "assign status_data = {1'b1, start_wave,"

[[mutant]]
name = "status_114_swapped_113"
file = "rtl/gully_sched.sv"
old = "assign status_data = {frame_saturated, start_wave,"
new = "assign status_data = {start_wave[4], frame_saturated, start_wave[3:0],"

[[mutant]]
name = "status_width_114"
file = "rtl/gully_sched.sv"
old = ".WIDTH        (115),"
new = ".WIDTH        (114),"

# Status handshake, bit 114 of the status instance alone
[[mutant]]
name = "hold_114_stuck_0"
file = "rtl/cdc_handshake.sv"
old = "hold <= src_data;"
new = "hold <= src_data & {WIDTH != 115, {(WIDTH - 1){1'b1}}};"

[[mutant]]
name = "dst_114_stuck_1"
file = "rtl/cdc_handshake.sv"
old = "dst_data <= hold;"
new = "dst_data <= hold | {WIDTH == 115, {(WIDTH - 1){1'b0}}};"

[[mutant]]
name = "dst_114_reset_1"
file = "rtl/cdc_handshake.sv"
old = "dst_data <= '0;"
new = "dst_data <= {WIDTH == 115, {(WIDTH - 1){1'b0}}};"

# STATUS read
[[mutant]]
name = "read_bit2_stuck_0"
file = "rtl/ring_node.sv"
old = "ADDR_STATUS: read_value = {29'd0, status_data[114], status_data[1:0]};"
new = "ADDR_STATUS: read_value = {29'd0, 1'b0, status_data[1:0]};"

[[mutant]]
name = "read_bit2_stuck_1"
file = "rtl/ring_node.sv"
old = "ADDR_STATUS: read_value = {29'd0, status_data[114], status_data[1:0]};"
new = "ADDR_STATUS: read_value = {29'd0, 1'b1, status_data[1:0]};"

[[mutant]]
name = "read_bit2_from_bit2"
file = "rtl/ring_node.sv"
old = "ADDR_STATUS: read_value = {29'd0, status_data[114], status_data[1:0]};"
new = "ADDR_STATUS: read_value = {29'd0, status_data[2], status_data[1:0]};"

[[mutant]]
name = "read_bit2_swapped_bit0"
file = "rtl/ring_node.sv"
old = "ADDR_STATUS: read_value = {29'd0, status_data[114], status_data[1:0]};"
new = "ADDR_STATUS: read_value = {29'd0, status_data[0], status_data[1], status_data[114]};"
