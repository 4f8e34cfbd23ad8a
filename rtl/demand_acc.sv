// Demand accumulation. A report reads its word from the active set in the next
// cycle and writes the saturated sum one cycle later. The frame start swaps the
// two sets, and a set is cleared in the background once it is released, or at
// once if it turns active still holding counts. One address counter serves every
// set waiting for a clear, so sets that need it at the same time clear together.
module demand_acc (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        rpt_valid,
  input  logic [4:0]  rpt_src,
  input  logic [4:0]  rpt_dst,
  input  logic [15:0] rpt_count,
  output logic        rpt_ready,

  input  logic        frm_sync_pin,
  input  logic        swap,
  input  logic        frz_re,
  input  logic [7:0]  frz_addr,
  output logic [31:0] frz_rdata_lo,
  output logic [31:0] frz_rdata_hi,
  input  logic        frozen_release,
  output logic        frozen_clearing,
  output logic        saturated,
  output logic        frame_saturated
);
  logic        accept;
  logic        report_taken;
  logic [4:0]  report_src;
  logic [4:0]  report_dst;
  logic [15:0] report_count;
  logic [7:0]  report_addr;

  logic        active;
  logic        held;
  logic [1:0]  clear_pending;
  logic [1:0]  clear_running;
  logic [7:0]  clear_addr;

  logic        active_next;
  logic        held_next;
  logic [1:0]  clear_request;
  logic [1:0]  clear_waiting;
  logic [1:0]  clear_joining;
  logic        clear_restart;
  logic [1:0]  clear_pending_next;
  logic [1:0]  clear_running_next;
  logic [1:0]  set_busy;
  logic [1:0]  set_busy_next;

  logic        swap_to_dirty;
  logic        read_request;
  logic        read_go;
  logic        read_waiting;
  logic        read_waiting_next;
  logic        port_free;
  logic        sync_open;

  logic [3:0]       macro_ce;
  logic [3:0]       macro_we;
  logic [3:0][7:0]  macro_addr;
  logic [3:0][31:0] macro_wdata;
  logic [3:0][31:0] macro_rdata;
  logic [3:0]       macro_report_write;
  logic [3:0]       macro_saturates;

  logic        swap_seen;
  logic        frame_flag;

  // Report port
  assign accept = rpt_valid & rpt_ready;

  always_ff @(posedge clk) begin
    if (rst)
      report_taken <= 1'b0;
    else
      report_taken <= accept;
  end

  // The port registers load in every cycle with rpt_ready high, so that their
  // clock gate is enabled by a register and not by the rpt_valid pin. A report
  // is still held through its read and write, since rpt_ready is low in the
  // cycle after it and stays low until the read has gone.
  always_ff @(posedge clk) begin
    if (rpt_ready) begin
      report_src <= rpt_src;
      report_dst <= rpt_dst;
      report_count <= rpt_count;
    end
  end

  assign report_addr = {report_src[3:0], report_dst[4:1]};

  // Set swap and release
  assign active_next = swap ? ~active : active;
  assign held_next = swap | (held & ~frozen_release);

  // The set frozen at the last swap is cleared when it is released. If it turns
  // active before that (an overrun), it is cleared at once instead.
  always_comb begin
    clear_request = 2'b00;
    clear_request[~active] = held & (frozen_release | swap);
  end

  assign clear_waiting = clear_pending | clear_request;

  // A set that newly needs clearing joins a clear already running and starts
  // the address again, so two sets that need clearing finish together. A
  // request for a set that is already clearing leaves the address alone,
  // since that set has taken no write since its clear began, and a clear
  // writing its last address ends there.
  assign clear_joining = clear_waiting & ~clear_running;
  assign clear_restart = clear_joining != 2'b00;
  assign clear_pending_next = 2'b00;
  assign clear_running_next = ((clear_addr == 8'hff) ? 2'b00 : clear_running) | clear_joining;

  assign set_busy = clear_pending | clear_running;
  assign set_busy_next = clear_pending_next | clear_running_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      held <= 1'b0;
      clear_pending <= 2'b11;
      clear_running <= 2'b00;
      clear_addr <= 8'd0;
      frozen_clearing <= 1'b1;
    end else begin
      active <= active_next;
      held <= held_next;
      clear_pending <= clear_pending_next;
      clear_running <= clear_running_next;
      if (clear_restart || clear_running == 2'b00)
        clear_addr <= 8'd0;
      else
        clear_addr <= clear_addr + 8'd1;
      frozen_clearing <= set_busy_next[~active_next];
    end
  end

  // A frame sync that will swap onto a set still holding counts closes the
  // port already in the cycle after the pin, before frame_start arrives.
  assign swap_to_dirty = frm_sync_pin & (held_next | set_busy_next[~active_next]);

  // Read and write of a report
  // A report that meets its set still clearing waits in the port registers.
  assign read_request = report_taken | read_waiting;
  assign read_go = read_request & ~set_busy[active];
  assign read_waiting_next = read_request & ~read_go;

  // Port ready
  // rpt_ready is held in two registers, sync_open for the frame-sync rule and
  // port_free for the rest, so that each input pin passes at most two gates
  // before its register.
  assign rpt_ready = port_free & sync_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_waiting <= 1'b0;
      port_free <= 1'b0;
      sync_open <= 1'b0;
      saturated <= 1'b0;
    end else begin
      read_waiting <= read_waiting_next;
      port_free <= ~accept & ~read_waiting_next & ~set_busy_next[active_next];
      sync_open <= ~swap_to_dirty;
      if ((macro_report_write & macro_saturates) != 4'd0)
        saturated <= 1'b1;
    end
  end

  // Saturation per frame
  // The write of a report taken in cycle 0 lands in cycle 2, while swap_seen is
  // high, and goes to the set frozen at this frame sync. It is counted for the
  // ending frame, and every other write for the collecting set.
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_seen <= 1'b0;
      frame_flag <= 1'b0;
      frame_saturated <= 1'b0;
    end else begin
      swap_seen <= swap;
      if (swap_seen) begin
        frame_saturated <= frame_flag | ((macro_report_write & macro_saturates) != 4'd0);
        frame_flag <= 1'b0;
      end else
        frame_flag <= frame_flag | ((macro_report_write & macro_saturates) != 4'd0);
    end
  end

  // Macros
  for (genvar k = 0; k < 4; k++) begin : g_ram
    localparam logic SET = 1'(k / 2);
    localparam logic HALF = 1'(k % 2);

    logic        report_read;
    logic        report_write;
    logic [15:0] addend;
    logic        addend_odd;
    logic        clear_write;
    logic        frozen_read;
    logic [3:0]  clients;
    logic [16:0] even_sum;
    logic [16:0] odd_sum;
    logic        even_full;
    logic        odd_full;
    logic [15:0] even_word;
    logic [15:0] odd_word;

    assign report_read = read_go && active == SET && report_src[4] == HALF;
    assign clear_write = clear_running[SET];
    assign frozen_read = frz_re && active != SET;
    assign clients = {report_read, report_write, clear_write, frozen_read};

    // Write strobe and addend
    // Each macro takes its own copy of the count with its read, so that the
    // adder starts from a register with few loads next to the macro rather
    // than from the port registers at the pins.
    always_ff @(posedge clk) begin
      if (rst)
        report_write <= 1'b0;
      else
        report_write <= report_read;
    end

    always_ff @(posedge clk) begin
      if (report_read) begin
        addend <= report_count;
        addend_odd <= report_dst[0];
      end
    end

    // Add and saturate
    // Both halves are summed in parallel so that the macro output goes
    // straight into the adders, with the half select after the saturation.
    assign even_sum = {1'b0, macro_rdata[k][15:0]} + {1'b0, addend};
    assign odd_sum = {1'b0, macro_rdata[k][31:16]} + {1'b0, addend};
    assign even_full = even_sum[16] | (&even_sum[15:0]);
    assign odd_full = odd_sum[16] | (&odd_sum[15:0]);
    assign even_word = even_sum[16] ? 16'hffff : even_sum[15:0];
    assign odd_word = odd_sum[16] ? 16'hffff : odd_sum[15:0];

    assign macro_report_write[k] = report_write;
    assign macro_saturates[k] = addend_odd ? odd_full : even_full;
    assign macro_ce[k] = |clients;
    assign macro_we[k] = report_write | clear_write;
    assign macro_addr[k] = frozen_read ? frz_addr : (clear_write ? clear_addr : report_addr);
    assign macro_wdata[k] = clear_write ? 32'd0
                          : addend_odd ? {odd_word, macro_rdata[k][15:0]}
                          : {macro_rdata[k][31:16], even_word};

    always_ff @(posedge clk) begin
      if (!rst)
        assert ((clients & (clients - 4'd1)) == 4'd0);
    end

    sram_256x32 u_sram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (macro_ce[k]),
      .we     (macro_we[k]),
      .addr   (macro_addr[k]),
      .wdata  (macro_wdata[k]),
      .rdata  (macro_rdata[k])
    );
  end

  // Frozen set read port
  assign frz_rdata_lo = active ? macro_rdata[0] : macro_rdata[2];
  assign frz_rdata_hi = active ? macro_rdata[1] : macro_rdata[3];
endmodule
