// Four-phase transfer of a register set from src_clk to dst_clk. The source
// takes a snapshot into a holding register as it raises req, and the
// destination copies the holding register when it sees req rise, so only a
// stable word ever crosses.
module cdc_handshake #(
  parameter int WIDTH = 1,
  parameter int SETTLE_CYCLES = 4
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_strobe
);
  localparam int SETTLE_WIDTH = $clog2(SETTLE_CYCLES + 2);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    REQUEST,
    RELEASE
  } source_state_t;

  source_state_t source_state;
  logic [SETTLE_WIDTH-1:0] settle_count;
  logic [WIDTH-1:0] hold;
  logic req;
  logic ack;
  logic req_sync;
  logic ack_sync;

  // Source side
  sync_2ff u_ack_sync (
    .clk(src_clk),
    .rst(src_rst),
    .d  (ack),
    .q  (ack_sync)
  );

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      source_state <= SETTLE;
      settle_count <= '0;
      req <= 1'b0;
    end else begin
      case (source_state)
        // After a source reset we wait SETTLE_CYCLES, which must cover three
        // destination cycles, so a slow destination has seen req low before
        // the holding register changes again.
        SETTLE: begin
          if (settle_count != SETTLE_WIDTH'(SETTLE_CYCLES))
            settle_count <= settle_count + 1'b1;
          else if (!ack_sync)
            source_state <= IDLE;
        end
        IDLE: begin
          if (src_send) begin
            req <= 1'b1;
            source_state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            req <= 1'b0;
            source_state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!ack_sync)
            source_state <= IDLE;
        end
      endcase
    end
  end

  // No reset on purpose. A source reset drops req on the same edge, and a
  // destination that still sees the old req must then capture the old snapshot
  // rather than cleared bits.
  always_ff @(posedge src_clk) begin
    if (!src_rst && source_state == IDLE && src_send)
      hold <= src_data;
  end

  // Destination side
  sync_2ff u_req_sync (
    .clk(dst_clk),
    .rst(dst_rst),
    .d  (req),
    .q  (req_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      ack <= 1'b0;
      dst_strobe <= 1'b0;
      dst_data <= '0;
    end else begin
      ack <= req_sync;
      dst_strobe <= req_sync && !ack;
      if (req_sync && !ack)
        dst_data <= hold;
    end
  end
endmodule
