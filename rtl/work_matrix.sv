// Working matrix: 16 banks of 64 x 21, bank b holding rows 2b and 2b + 1
module work_matrix (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [15:0]       wm_ce,
  input  logic [15:0]       wm_we,
  input  logic [15:0][5:0]  wm_addr,
  input  logic [15:0][20:0] wm_wdata,

  input  logic              scan_re,
  input  logic [15:0][5:0]  scan_addr,

  input  logic [15:0]       lane_ce,
  input  logic [15:0]       lane_we,
  input  logic [15:0][5:0]  lane_addr,
  input  logic [15:0][20:0] lane_wdata,

  input  logic              str_re,
  input  logic [3:0]        str_bank,
  input  logic [5:0]        str_addr,

  output logic [15:0][20:0] bank_rdata
);
  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic       stream_hit;
    logic [3:0] clients;
    logic       ce;
    logic       we;
    logic [5:0] addr;
    logic [20:0] wdata;

    assign stream_hit = str_re && (str_bank == 4'(b));
    assign clients = {wm_ce[b], scan_re, lane_ce[b], stream_hit};

    // Client merge
    // The clients work in separate phases, so a plain AND-OR merge is enough
    // and the macro inputs stay two gates from the client registers.
    assign ce = wm_ce[b] | scan_re | lane_ce[b] | stream_hit;
    assign we = (wm_ce[b] & wm_we[b]) | (lane_ce[b] & lane_we[b]);
    assign addr = ({6{wm_ce[b]}} & wm_addr[b])
                | ({6{scan_re}} & scan_addr[b])
                | ({6{lane_ce[b]}} & lane_addr[b])
                | ({6{stream_hit}} & str_addr);
    assign wdata = ({21{wm_ce[b]}} & wm_wdata[b])
                 | ({21{lane_ce[b]}} & lane_wdata[b]);

    always_ff @(posedge clk) begin
      if (!rst)
        assert ((clients & (clients - 4'd1)) == 4'd0);
    end

    sram_64x21 u_sram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (ce),
      .we     (we),
      .addr   (addr),
      .wdata  (wdata),
      .rdata  (bank_rdata[b])
    );
  end
endmodule
