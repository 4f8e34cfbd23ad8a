// Weighted rate filling. We read the frozen set twice in the same order, four
// entries a cycle, first to form the row and column slacks and then to write
// every entry plus floor(p * f / 2^21) to the working banks. Between the two
// passes a serial divider forms the reciprocal of the total slack and four
// pipelined multipliers the column factors. A north-west corner pass then places
// the remainders, and the same multipliers recompute the filling for the stream.
module wrf_stuff (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic              abort,
  input  logic [20:0]       frame_slots,

  output logic              frz_re,
  output logic [7:0]        frz_addr,
  input  logic [31:0]       frz_rdata_lo,
  input  logic [31:0]       frz_rdata_hi,

  output logic [15:0]       wm_ce,
  output logic [15:0]       wm_we,
  output logic [15:0][5:0]  wm_addr,
  output logic [15:0][20:0] wm_wdata,
  input  logic [15:0][20:0] bank_rdata,

  output logic              done,
  output logic [20:0]       max_entry,
  output logic              slack_start,
  output logic              frozen_read_done,

  input  logic              rc_valid,
  input  logic [4:0]        rc_row,
  input  logic [4:0]        rc_col,
  output logic [21:0]       rc_fill,

  output logic              busy
);
  typedef enum logic [3:0] {
    IDLE,
    SUM,
    SUM_WAIT,
    SLACK,
    TOTAL,
    SCALE,
    NORMALIZE,
    DIVIDE,
    FACTOR,
    FILL,
    FILL_WAIT,
    PLACE_READ,
    PLACE_HOLD,
    PLACE_ADD,
    PLACE_WRITE,
    FINISH
  } state_t;

  state_t      state;
  logic [4:0]  step_count;
  logic [20:0] frame;

  // Per-row and per-column state
  // row_state holds F - R while summing, then p clamped at 0, then the row
  // remainder u. column_state holds q, then the column remainder v.
  logic signed [21:0] row_state [32];
  logic [20:0]        column_state [32];
  logic [20:0]        row_slack [32];
  // The column factors are read in even and odd pairs. As an unpacked array
  // synthesis merges each pair into one 44-bit word of a 16-word memory, so
  // they are a packed array: 32 registers of 22 bits, as written here.
  logic [31:0][21:0]  column_factor;

  // Total slack and reciprocal
  logic [25:0] row_total;
  logic [25:0] column_total;
  logic [25:0] total;
  logic [4:0]  total_bits;
  logic [25:0] divisor;
  logic [26:0] partial;
  logic [21:0] reciprocal;
  logic [4:0]  factor_shift;
  logic [27:0] partial_diff;

  // Frozen set reads
  logic       read_fill;
  logic [7:0] read_count;
  logic [3:0] read_row;

  logic       s1_valid;
  logic       s1_fill;
  logic [7:0] s1_count;
  logic       s2_valid;
  logic [7:0] s2_count;
  logic       s3_valid;
  logic [7:0] s3_count;
  logic       s4_valid;
  logic [7:0] s4_count;
  logic [3:0] s4_row;
  logic [3:0] s4_pair;

  logic [3:0][15:0] demand_s1;
  logic [3:0][15:0] demand_s2;
  logic [3:0][15:0] demand_s3;
  logic [3:0][15:0] demand_s4;

  // Row and column updates
  logic               row_update;
  logic [3:0]         row_index;
  logic               row_init;
  logic               row_clamp;
  logic [21:0]        row_amount_lo;
  logic [21:0]        row_amount_hi;
  logic signed [21:0] row_base_lo;
  logic signed [21:0] row_base_hi;
  logic signed [21:0] row_new_lo;
  logic signed [21:0] row_new_hi;
  logic signed [21:0] row_write_lo;
  logic signed [21:0] row_write_hi;
  logic               row_total_add;
  logic [20:0]        row_slack_lo;
  logic [20:0]        row_slack_hi;

  logic               column_update;
  logic               column_fill;
  logic [3:0]         column_pair;
  logic               column_last;
  logic [21:0]        column_amount_even;
  logic [21:0]        column_amount_odd;
  logic signed [21:0] column_base_even;
  logic signed [21:0] column_base_odd;
  logic signed [21:0] column_new_even;
  logic signed [21:0] column_new_odd;
  logic [20:0]        column_write_even;
  logic [20:0]        column_write_odd;
  logic               column_total_add;
  logic               column_store;
  logic [3:0]         column_store_pair;
  logic [20:0]        column_slack_even;
  logic [20:0]        column_slack_odd;

  // Multipliers
  logic               rc_load;
  (* keep *) logic [3:0]       take_lo;
  (* keep *) logic [3:0]       take_hi;
  (* keep *) logic [3:0]       take_even;
  (* keep *) logic [3:0]       take_odd;
  (* keep *) logic [3:0][20:0] rest_a;
  (* keep *) logic [3:0][21:0] rest_b;
  logic [3:0][20:0]   multiply_a;
  logic [3:0][21:0]   multiply_b;
  logic [3:0][1:0][31:0] low_words;
  logic [3:0][1:0][31:0] high_words;
  logic [3:0][1:0][42:0] product_words;
  logic [3:0][22:0]   product_low;
  logic [3:0][1:0][20:0] product_high;
  logic [3:0][42:0]   product;
  logic [3:0][20:0]   stuffing;

  logic               fill_read;
  logic [3:0]         select_row;
  logic [3:0]         select_pair;
  logic [20:0]        slack_lo;
  logic [20:0]        slack_hi;
  logic [21:0]        factor_even;
  logic [21:0]        factor_odd;

  logic [2:0]         factor_group;
  logic [3:0]         factor_valid;
  logic [3:0][2:0]    factor_tag;
  logic [42:0]        factor_shifted [4];

  // Bank writes
  logic [15:0]        odd_select;
  logic [20:0]        even_data_lo;
  logic [20:0]        even_data_hi;
  logic [20:0]        odd_data_lo;
  logic [20:0]        odd_data_hi;
  logic               odd_hold_valid;
  logic [3:0]         odd_hold_row;
  logic [3:0]         odd_hold_pair;
  logic [20:0]        odd_hold_lo;
  logic [20:0]        odd_hold_hi;
  logic [3:0][20:0]   filled;

  // Largest entry
  logic               even_present_lo;
  logic               even_present_hi;
  logic               odd_present_lo;
  logic               odd_present_hi;
  logic [7:0]         even_hit;
  logic [7:0]         odd_hit;
  logic [20:0]        present_even_lo;
  logic [20:0]        present_even_hi;
  logic [20:0]        present_odd_lo;
  logic [20:0]        present_odd_hi;
  logic [20:0]        largest_lo;
  logic [20:0]        largest_hi;
  logic [20:0]        largest_pair;

  // Remainder placement
  logic [5:0]         place_row;
  logic [5:0]         place_column;
  logic [5:0]         place_row_next;
  logic [5:0]         place_column_next;
  logic [21:0]        place_u;
  logic [20:0]        place_v;
  logic [20:0]        place_amount;
  logic               place_row_done;
  logic [20:0]        place_data;
  logic [20:0]        place_entry;
  logic [3:0]         place_bank;
  logic               place_open;
  logic               place_load;
  logic               place_step;

  logic [4:0]         list_source [63];
  logic [4:0]         list_destination [63];
  logic [7:0]         list_amount [63];
  logic [5:0]         list_count;

  // Recomputation port
  logic [5:0]         rc_pointer;
  logic [5:0]         rc_pointer_next;
  logic               rc_listed;
  logic [4:0]         rc_source;
  logic [4:0]         rc_destination;
  logic [7:0]         rc_entry;
  logic               rc_hit;
  logic               rc_hold;
  logic [3:0]         rc_stage;
  logic [3:0][7:0]    rc_amount;

  logic               filling_busy;

  // Control
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state <= IDLE;
      step_count <= 5'd0;
      frz_re <= 1'b0;
      read_fill <= 1'b0;
      fill_read <= 1'b0;
      read_count <= 8'd0;
      slack_start <= 1'b0;
      done <= 1'b0;
    end else begin
      slack_start <= 1'b0;
      done <= 1'b0;
      if (state != IDLE)
        step_count <= step_count + 5'd1;

      case (state)
        IDLE: begin
          if (start) begin
            state <= SUM;
            frz_re <= 1'b1;
            read_fill <= 1'b0;
            read_count <= 8'd0;
          end
        end

        SUM, FILL: begin
          read_count <= read_count + 8'd1;
          step_count <= 5'd0;
          if (read_count == 8'hff) begin
            frz_re <= 1'b0;
            fill_read <= 1'b0;
            state <= state_t'((state == SUM) ? SUM_WAIT : FILL_WAIT);
          end
        end

        // The last sums are written two cycles after the last read data.
        SUM_WAIT: begin
          if (step_count == 5'd1) begin
            state <= SLACK;
            slack_start <= 1'b1;
          end
        end

        SLACK: state <= TOTAL;
        TOTAL: state <= SCALE;
        SCALE: state <= NORMALIZE;

        NORMALIZE: begin
          step_count <= 5'd0;
          state <= state_t'((total == 26'd0) ? FACTOR : DIVIDE);
        end

        DIVIDE: begin
          if (step_count == 5'd21) begin
            step_count <= 5'd0;
            state <= FACTOR;
          end
        end

        FACTOR: begin
          if (step_count == 5'd7) begin
            state <= FILL;
            frz_re <= 1'b1;
            read_fill <= 1'b1;
            fill_read <= 1'b1;
            read_count <= 8'd0;
          end
        end

        // The last odd entries and column remainders are written six cycles
        // after the last read, and the first placement step reads only row 0
        // and column 0.
        FILL_WAIT: begin
          if (step_count == 5'd5)
            state <= PLACE_READ;
        end

        PLACE_READ: state <= PLACE_HOLD;
        PLACE_HOLD: state <= PLACE_ADD;
        PLACE_ADD: state <= PLACE_WRITE;

        PLACE_WRITE: begin
          step_count <= 5'd0;
          if (!place_open)
            state <= FINISH;
          else
            state <= PLACE_READ;
        end

        // The largest entry takes three cycles after the last write.
        FINISH: begin
          if (step_count == 5'd2) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(start && state != IDLE));
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start)
      frame <= frame_slots;
  end

  // Frozen set reads
  // Within a destination pair the rows go 0, 2, ..., 14, 1, 3, ..., 15, so the
  // banks written by consecutive words always differ.
  assign read_row = {read_count[2:0], read_count[3]};
  assign frz_addr = {read_row, read_count[7:4]};

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      frozen_read_done <= 1'b0;
    end else begin
      s1_valid <= frz_re;
      s2_valid <= s1_valid & s1_fill;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      frozen_read_done <= s1_valid & s1_fill & (s1_count == 8'hff);
    end
  end

  always_ff @(posedge clk) begin
    s1_fill <= read_fill;
    s1_count <= read_count;
    s2_count <= s1_count;
    s3_count <= s2_count;
    s4_count <= s3_count;
  end

  assign demand_s1 = {frz_rdata_hi, frz_rdata_lo};

  always_ff @(posedge clk) begin
    if (s1_valid & s1_fill)
      demand_s2 <= demand_s1;
    if (s2_valid)
      demand_s3 <= demand_s2;
    if (s3_valid)
      demand_s4 <= demand_s3;
  end

  assign s4_row = {s4_count[2:0], s4_count[3]};
  assign s4_pair = s4_count[7:4];

  // Row updates
  // Summing subtracts each word's row sum from F, and filling subtracts the
  // stuffing from p. The base of a row is read into a register the cycle
  // before, which is safe because a row comes back only every 16 cycles.
  always_ff @(posedge clk) begin
    if (rst || abort)
      row_update <= 1'b0;
    else
      row_update <= (s1_valid & ~s1_fill) | s4_valid;
  end

  always_ff @(posedge clk) begin
    if (s1_valid && !s1_fill) begin
      row_index <= {s1_count[2:0], s1_count[3]};
      row_init <= s1_count[7:4] == 4'd0;
      row_clamp <= s1_count[7:4] == 4'hf;
      row_amount_lo <= 22'(demand_s1[0]) + 22'(demand_s1[1]);
      row_amount_hi <= 22'(demand_s1[2]) + 22'(demand_s1[3]);
      row_base_lo <= row_state[{1'b0, s1_count[2:0], s1_count[3]}];
      row_base_hi <= row_state[{1'b1, s1_count[2:0], s1_count[3]}];
    end else if (s4_valid) begin
      row_index <= s4_row;
      row_init <= 1'b0;
      row_clamp <= 1'b0;
      row_amount_lo <= 22'(stuffing[0]) + 22'(stuffing[1]);
      row_amount_hi <= 22'(stuffing[2]) + 22'(stuffing[3]);
      row_base_lo <= row_state[{1'b0, s4_row}];
      row_base_hi <= row_state[{1'b1, s4_row}];
    end
  end

  assign row_new_lo = (row_init ? $signed({1'b0, frame}) : row_base_lo) - $signed(row_amount_lo);
  assign row_new_hi = (row_init ? $signed({1'b0, frame}) : row_base_hi) - $signed(row_amount_hi);
  assign row_write_lo = (row_clamp && row_new_lo < 0) ? 22'sd0 : row_new_lo;
  assign row_write_hi = (row_clamp && row_new_hi < 0) ? 22'sd0 : row_new_hi;

  always_ff @(posedge clk) begin
    if (rst || abort || (state == IDLE && start))
      row_total_add <= 1'b0;
    else
      row_total_add <= row_update & row_clamp;
    row_slack_lo <= row_write_lo[20:0];
    row_slack_hi <= row_write_hi[20:0];
  end

  // Column updates
  // A destination pair stays for 16 words, so each column accumulates in one
  // register and is written back at the end of the pair.
  always_ff @(posedge clk) begin
    if (rst || abort)
      column_update <= 1'b0;
    else
      column_update <= (s1_valid & ~s1_fill) | s4_valid;
  end

  // The words of a pair come in consecutive cycles, so each word's base is
  // chosen as it loads: the pair's start for its first word and the result
  // being formed for every other. The subtraction then has no select ahead.
  always_ff @(posedge clk) begin
    if (s1_valid && !s1_fill) begin
      column_fill <= 1'b0;
      column_pair <= s1_count[7:4];
      column_last <= s1_count[3:0] == 4'hf;
      column_amount_even <= 22'(demand_s1[0]) + 22'(demand_s1[2]);
      column_amount_odd <= 22'(demand_s1[1]) + 22'(demand_s1[3]);
      column_base_even <= (s1_count[3:0] == 4'd0) ? $signed({1'b0, frame}) : column_new_even;
      column_base_odd <= (s1_count[3:0] == 4'd0) ? $signed({1'b0, frame}) : column_new_odd;
    end else if (s4_valid) begin
      column_fill <= 1'b1;
      column_pair <= s4_pair;
      column_last <= s4_count[3:0] == 4'hf;
      column_amount_even <= 22'(stuffing[0]) + 22'(stuffing[2]);
      column_amount_odd <= 22'(stuffing[1]) + 22'(stuffing[3]);
      column_base_even <= (s4_count[3:0] == 4'd0) ? $signed({1'b0, column_state[{s4_pair, 1'b0}]})
                                                  : column_new_even;
      column_base_odd <= (s4_count[3:0] == 4'd0) ? $signed({1'b0, column_state[{s4_pair, 1'b1}]})
                                                 : column_new_odd;
    end
  end

  assign column_new_even = column_base_even - $signed(column_amount_even);
  assign column_new_odd = column_base_odd - $signed(column_amount_odd);
  assign column_write_even = (column_new_even < 0) ? 21'd0 : column_new_even[20:0];
  assign column_write_odd = (column_new_odd < 0) ? 21'd0 : column_new_odd[20:0];

  // The column state is written from the registered result, a cycle later.
  always_ff @(posedge clk) begin
    if (rst || abort || (state == IDLE && start)) begin
      column_total_add <= 1'b0;
      column_store <= 1'b0;
    end else begin
      column_total_add <= column_update & column_last & ~column_fill;
      column_store <= column_update & column_last;
    end
    column_store_pair <= column_pair;
    column_slack_even <= column_write_even;
    column_slack_odd <= column_write_odd;
  end

  // Remainder placement
  // A step's remainders are read as the step before ends, when that step's
  // writes are done, and the hold step takes the amount off both of them.
  assign place_bank = place_row[4:1];

  always_ff @(posedge clk) begin
    if (place_load) begin
      place_u <= row_state[place_row[4:0]];
      place_v <= column_state[place_column[4:0]];
    end else if (state == PLACE_READ) begin
      place_row_done <= place_u <= 22'(place_v);
      place_amount <= (place_u <= 22'(place_v)) ? place_u[20:0] : place_v;
    end else if (state == PLACE_HOLD) begin
      place_u <= {1'b0, place_u[20:0] - place_amount};
      place_v <= place_v - place_amount;
    end
  end

  // The bank's read word is registered before the add, so that the macro's
  // access time and the 16-bank select take a cycle of their own.
  always_ff @(posedge clk) begin
    if (state == PLACE_HOLD)
      place_data <= bank_rdata[place_bank];
  end

  assign place_entry = place_data + place_amount;

  always_ff @(posedge clk) begin
    if (state == FILL_WAIT) begin
      place_row <= 6'd0;
      place_column <= 6'd0;
    end else if (state == PLACE_ADD) begin
      place_row <= place_row_next;
      place_column <= place_column_next;
    end
  end

  assign place_row_next = place_row + {5'd0, place_row_done};
  assign place_column_next = place_column + {5'd0, ~place_row_done};

  always_ff @(posedge clk) begin
    if (rst || state == FILL_WAIT)
      list_count <= 6'd0;
    else if (state == PLACE_ADD && place_amount != 21'd0)
      list_count <= list_count + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (state == PLACE_ADD && place_amount != 21'd0 && list_count != 6'd63) begin
      list_source[list_count] <= place_row[4:0];
      list_destination[list_count] <= place_column[4:0];
      list_amount[list_count] <= place_amount[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && state == PLACE_ADD)
      assert (place_amount <= 21'd128 && list_count != 6'd63);
  end

  // Row and column state
  always_ff @(posedge clk) begin
    if (row_update) begin
      row_state[{1'b0, row_index}] <= row_write_lo;
      row_state[{1'b1, row_index}] <= row_write_hi;
    end else if (state == PLACE_ADD) begin
      row_state[place_row[4:0]] <= place_u;
    end
  end

  always_ff @(posedge clk) begin
    if (column_store) begin
      column_state[{column_store_pair, 1'b0}] <= column_slack_even;
      column_state[{column_store_pair, 1'b1}] <= column_slack_odd;
    end else if (state == PLACE_ADD) begin
      column_state[place_column[4:0]] <= place_v;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SLACK) begin
      for (int i = 0; i < 32; i++)
        row_slack[i] <= row_state[i][20:0];
    end
  end

  // Total slack
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      row_total <= 26'd0;
      column_total <= 26'd0;
    end else begin
      if (row_total_add)
        row_total <= row_total + 26'(row_slack_lo) + 26'(row_slack_hi);
      if (column_total_add)
        column_total <= column_total + 26'(column_slack_even) + 26'(column_slack_odd);
    end
  end

  // Reciprocal
  // A serial restoring division of 2^46 by the total normalized to bit 25
  // gives floor(2^(n+20) / L), one quotient bit a cycle from bit 21 down.
  always_ff @(posedge clk) begin
    if (state == TOTAL)
      total <= (row_total > column_total) ? row_total : column_total;
  end

  always_ff @(posedge clk) begin
    if (state == SCALE) begin
      total_bits <= 5'd0;
      for (int b = 0; b < 26; b++)
        if (total[b])
          total_bits <= 5'(b + 1);
    end
  end

  assign partial_diff = {1'b0, partial} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (!rst && state == DIVIDE)
      assert (partial_diff[27] || !partial_diff[26]);
  end

  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      divisor <= total << (5'd26 - total_bits);
      partial <= 27'd1 << 25;
      reciprocal <= 22'd0;
      factor_shift <= (total_bits == 5'd0) ? 5'd0 : total_bits - 5'd1;
    end else if (state == DIVIDE) begin
      reciprocal <= {reciprocal[20:0], ~partial_diff[27]};
      if (!partial_diff[27])
        partial <= {partial_diff[25:0], 1'b0};
      else
        partial <= {partial[25:0], 1'b0};
    end
  end

  // Multiplier operands
  // Filling: lanes 0 and 1 take rows 0 to 15, lanes 2 and 3 rows 16 to 31,
  // and the even lanes the even destination. The rc port uses lane 0 and
  // column factors use all four lanes with q and the reciprocal. The filling's
  // reads have a register of their own, fill_read, so that neither a state
  // decode nor the read enable's other loads come ahead of the wide selects.
  assign select_row = fill_read ? read_row : rc_row[3:0];
  assign select_pair = fill_read ? read_count[7:4] : rc_col[4:1];
  assign slack_lo = row_slack[{1'b0, select_row}];
  assign slack_hi = row_slack[{1'b1, select_row}];
  assign factor_even = column_factor[{select_pair, 1'b0}];
  assign factor_odd = column_factor[{select_pair, 1'b1}];
  assign factor_group = step_count[2:0];

  // The slack and factor words come last, through the wide selects, so each
  // operand is an AND-OR of them with a kept rest (the column factor's
  // operand, the held value or zero), and they meet it in one gate.
  assign rc_load = rc_valid & ~fill_read & (state != FACTOR);

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      take_lo[x] = (fill_read && x < 2) || (rc_load && x == 0 && !rc_row[4]);
      take_hi[x] = (fill_read && x >= 2) || (rc_load && x == 0 && rc_row[4]);
      take_even[x] = (fill_read && x % 2 == 0) || (rc_load && x == 0 && !rc_col[0]);
      take_odd[x] = (fill_read && x % 2 == 1) || (rc_load && x == 0 && rc_col[0]);
      if (state == FACTOR) begin
        rest_a[x] = column_state[{factor_group, 2'(x)}];
        rest_b[x] = reciprocal;
      end else if (take_lo[x] || take_hi[x]) begin
        rest_a[x] = '0;
        rest_b[x] = '0;
      end else begin
        rest_a[x] = multiply_a[x];
        rest_b[x] = multiply_b[x];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(rc_valid && (state == FACTOR || state == FILL)) && fill_read == (state == FILL));
  end

  // Multipliers
  // Each 21 x 22 product is formed from the two 11-bit halves of b. The first
  // step reduces each half's eleven rows to a sum and a carry word. The second
  // takes the four words to two and adds their low 22 bits, and the third adds
  // the high bits with the carry.
  function automatic logic [1:0][42:0] compress(logic [42:0] x, logic [42:0] y, logic [42:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  // No word is ever negative and the words always sum to the product, so
  // each stays below 2^32.
  function automatic logic [1:0][31:0] carry_save_product(logic [20:0] a, logic [10:0] b);
    logic [42:0] rows [11];
    logic [42:0] level1 [8];
    logic [42:0] level2 [6];
    logic [42:0] level3 [4];
    logic [42:0] level4 [3];
    logic [1:0][42:0] words;

    for (int i = 0; i < 11; i++)
      rows[i] = b[i] ? 43'(a) << i : 43'd0;

    for (int k = 0; k < 3; k++)
      {level1[2 * k + 1], level1[2 * k]} = compress(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
    level1[6] = rows[9];
    level1[7] = rows[10];

    for (int k = 0; k < 2; k++)
      {level2[2 * k + 1], level2[2 * k]} = compress(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
    level2[4] = level1[6];
    level2[5] = level1[7];

    for (int k = 0; k < 2; k++)
      {level3[2 * k + 1], level3[2 * k]} = compress(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    words = compress(level4[0], level4[1], level4[2]);
    return {words[1][31:0], words[0][31:0]};
  endfunction

  function automatic logic [1:0][42:0] merge_words(logic [1:0][31:0] low, logic [1:0][31:0] high);
    logic [1:0][42:0] words;
    words = compress(43'(low[0]), 43'(low[1]), {high[0], 11'd0});
    return compress(words[0], words[1], {high[1], 11'd0});
  endfunction

  for (genvar x = 0; x < 4; x++) begin : g_multiply
    always_ff @(posedge clk) begin
      multiply_a[x] <= {21{take_lo[x]}} & slack_lo | {21{take_hi[x]}} & slack_hi | rest_a[x];
      multiply_b[x] <= {22{take_even[x]}} & factor_even | {22{take_odd[x]}} & factor_odd | rest_b[x];

      low_words[x] <= carry_save_product(multiply_a[x], multiply_b[x][10:0]);
      high_words[x] <= carry_save_product(multiply_a[x], multiply_b[x][21:11]);

      product_low[x] <= 23'(product_words[x][0][21:0]) + 23'(product_words[x][1][21:0]);
      product_high[x] <= {product_words[x][1][42:22], product_words[x][0][42:22]};

      product[x] <= {product_high[x][0] + product_high[x][1] + 21'(product_low[x][22]),
                     product_low[x][21:0]};
    end

    assign product_words[x] = merge_words(low_words[x], high_words[x]);
    assign stuffing[x] = product[x][41:21];
    assign factor_shifted[x] = product[x] >> factor_shift;
    assign filled[x] = 21'(demand_s4[x]) + stuffing[x];
  end

  // Column factors
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      factor_valid <= 4'd0;
    end else begin
      factor_valid <= {factor_valid[2:0], state == FACTOR};
    end
    factor_tag <= {factor_tag[2:0], factor_group};
  end

  always_ff @(posedge clk) begin
    if (factor_valid[3]) begin
      for (int x = 0; x < 4; x++)
        column_factor[{factor_tag[3], 2'(x)}] <= factor_shifted[x][21:0];
    end
  end

  // Bank writes
  // Each word's odd destination is written one cycle after its even one, so
  // that the four writes of a cycle go to four different banks.
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      odd_hold_valid <= 1'b0;
    end else begin
      odd_hold_valid <= s4_valid;
    end
    if (s4_valid) begin
      odd_hold_row <= s4_row;
      odd_hold_pair <= s4_pair;
      odd_hold_lo <= filled[1];
      odd_hold_hi <= filled[3];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_hit
    assign even_hit[b] = s4_valid && s4_row[3:1] == 3'(b);
    assign odd_hit[b] = odd_hold_valid && odd_hold_row[3:1] == 3'(b);
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert ((even_hit & odd_hit) == 8'd0);
  end

  assign place_open = place_row != 6'd32 && place_column != 6'd32;
  assign place_load = (state == FILL_WAIT && step_count == 5'd5) || state == PLACE_WRITE;
  assign place_step = state == PLACE_READ || state == PLACE_HOLD || state == PLACE_ADD;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      wm_ce <= 16'd0;
      wm_we <= 16'd0;
      odd_select <= 16'd0;
      even_present_lo <= 1'b0;
      even_present_hi <= 1'b0;
      odd_present_lo <= 1'b0;
      odd_present_hi <= 1'b0;
    end else if (place_load || place_step) begin
      wm_ce <= 16'd0;
      wm_we <= 16'd0;
      odd_select <= 16'd0;
      even_present_lo <= 1'b0;
      even_present_hi <= 1'b0;
      odd_present_lo <= 1'b0;
      odd_present_hi <= 1'b0;
      if (place_load && place_open)
        wm_ce[place_bank] <= 1'b1;
      if (state == PLACE_ADD && place_amount != 21'd0) begin
        wm_ce[place_bank] <= 1'b1;
        wm_we[place_bank] <= 1'b1;
        even_present_lo <= ~place_bank[3];
        even_present_hi <= place_bank[3];
      end
    end else begin
      wm_ce <= {2{even_hit | odd_hit}};
      wm_we <= {2{even_hit | odd_hit}};
      odd_select <= {2{~even_hit}};
      even_present_lo <= s4_valid;
      even_present_hi <= s4_valid;
      odd_present_lo <= odd_hold_valid;
      odd_present_hi <= odd_hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (place_load) begin
      for (int b = 0; b < 16; b++)
        wm_addr[b] <= {place_row[0], place_column[4:0]};
    end else if (state == PLACE_ADD) begin
      if (place_bank[3])
        even_data_hi <= place_entry;
      else
        even_data_lo <= place_entry;
    end else if (state != PLACE_READ && state != PLACE_HOLD) begin
      for (int b = 0; b < 16; b++)
        wm_addr[b] <= even_hit[b % 8] ? {s4_row[0], s4_pair, 1'b0}
                                      : {odd_hold_row[0], odd_hold_pair, 1'b1};
      even_data_lo <= filled[0];
      even_data_hi <= filled[2];
      odd_data_lo <= odd_hold_lo;
      odd_data_hi <= odd_hold_hi;
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_wdata
    if (b < 8) begin : g_lo
      assign wm_wdata[b] = odd_select[b] ? odd_data_lo : even_data_lo;
    end else begin : g_hi
      assign wm_wdata[b] = odd_select[b] ? odd_data_hi : even_data_hi;
    end
  end

  // Largest entry
  assign present_even_lo = even_present_lo ? even_data_lo : 21'd0;
  assign present_even_hi = even_present_hi ? even_data_hi : 21'd0;
  assign present_odd_lo = odd_present_lo ? odd_data_lo : 21'd0;
  assign present_odd_hi = odd_present_hi ? odd_data_hi : 21'd0;

  always_ff @(posedge clk) begin
    if (rst || abort || (state == IDLE && start)) begin
      largest_lo <= 21'd0;
      largest_hi <= 21'd0;
      largest_pair <= 21'd0;
      max_entry <= 21'd0;
    end else begin
      largest_lo <= (present_even_lo > present_odd_lo) ? present_even_lo : present_odd_lo;
      largest_hi <= (present_even_hi > present_odd_hi) ? present_even_hi : present_odd_hi;
      largest_pair <= (largest_lo > largest_hi) ? largest_lo : largest_hi;
      if (largest_pair > max_entry)
        max_entry <= largest_pair;
    end
  end

  // Recomputation port
  // The remainder list lies on a staircase, so the row-major requests meet
  // its entries in list order. The entry at the pointer waits in registers,
  // so that a request meets only a compare. The list is complete at done and
  // stays so until the next frame's filling, after the stream is cut.
  assign rc_hit = rc_valid && rc_listed && rc_source == rc_row && rc_destination == rc_col;
  assign rc_pointer_next = rc_pointer + 6'd1;

  always_ff @(posedge clk) begin
    if (rst || done)
      rc_pointer <= 6'd0;
    else if (rc_hit)
      rc_pointer <= rc_pointer_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_listed <= 1'b0;
    end else if (done) begin
      rc_listed <= list_count != 6'd0;
      rc_source <= list_source[0];
      rc_destination <= list_destination[0];
      rc_entry <= list_amount[0];
    end else if (rc_hit) begin
      rc_listed <= rc_pointer_next < list_count;
      rc_source <= list_source[rc_pointer_next];
      rc_destination <= list_destination[rc_pointer_next];
      rc_entry <= list_amount[rc_pointer_next];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_stage <= 4'd0;
      rc_hold <= 1'b0;
    end else begin
      rc_stage <= {rc_stage[2:0], rc_valid};
      if (slack_start || (rc_valid && rc_row == 5'd31 && rc_col == 5'd31))
        rc_hold <= 1'b0;
      else if (done)
        rc_hold <= 1'b1;
    end
    rc_amount <= {rc_amount[2:0], rc_hit ? rc_entry : 8'd0};
    if (rc_stage[3])
      rc_fill <= 22'(stuffing[0]) + 22'(rc_amount[3]);
  end

  // Busy
  // The clock stays on from done until the stream has asked for pair (31, 31)
  // or the next slack step begins, because rc requests come without notice.
  assign filling_busy = state != IDLE || s1_valid || s2_valid || s3_valid || s4_valid
                        || row_update || column_update || odd_hold_valid
                        || wm_ce != 16'd0 || factor_valid != 4'd0 || done;
  assign busy = filling_busy || rc_hold || rc_stage != 4'd0;
endmodule
