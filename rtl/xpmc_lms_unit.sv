// Updates one filter tap a cycle from the phase error, in rotation over the
// lower taps and then the upper taps. The error register and a pipeline stage
// run beside the power history read, the error times the regressor is
// registered, and the step shift and saturating add write the tap one cycle
// later. The unit runs on the ungated clock. An error is only taken while the
// enable register is set, an update only while it is still set, and a
// configuration write to the same tap wins.

module xpmc_lms_unit #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [9:0]           err_in_data,
  input  logic                 err_in_valid,
  input  logic                 enable_q,
  input  logic                 lms_enable,
  input  logic [15:0]          mu_select,
  input  logic [6:0]           loop_delay,
  input  logic [2*TAPS-1:0]    tap_write,
  input  logic [15:0]          tap_write_data,
  input  logic [11:0]          regressor,
  output logic [6:0]           history_offset,
  output logic                 history_upper,
  output logic [TAPS*16-1:0]   lower_taps,
  output logic [TAPS*16-1:0]   upper_taps
);

  localparam int INDEXES = 2 * TAPS;
  localparam int INDEX_BITS = $clog2(INDEXES);

  logic [INDEX_BITS-1:0] index;
  logic [INDEX_BITS-1:0] next_index;
  logic [INDEX_BITS-1:0] next_tap;
  logic [9:0]            error;
  logic                  error_valid;
  logic [9:0]            pipe_error;
  logic                  pipe_valid;
  logic [INDEX_BITS-1:0] pipe_index;
  logic [21:0]           product;
  logic                  product_valid;
  logic [INDEXES-1:0]    product_select;
  logic [15:0]           product_tap;
  logic [15:0]           taps [INDEXES];
  logic [21:0]           step;
  logic [15:0]           low_sum;
  logic [7:0]            high_sum;
  logic                  in_range;
  logic                  result_sign;
  logic [15:0]           updated_tap;
  logic                  update;

  // Rotation index
  assign next_index = (index == INDEX_BITS'(INDEXES - 1)) ? '0 : index + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
    end else begin
      index <= next_index;
    end
  end

  // History read for the next index, one cycle ahead of the error register
  assign history_upper = next_index >= INDEX_BITS'(TAPS);
  assign next_tap = history_upper ? next_index - INDEX_BITS'(TAPS) : next_index;
  assign history_offset = loop_delay + 7'(next_tap) - 7'd1;

  // Error port register and pipeline stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
      error_valid <= 1'b0;
      pipe_error <= '0;
      pipe_valid <= 1'b0;
      pipe_index <= '0;
    end else begin
      error <= err_in_data;
      error_valid <= err_in_valid & enable_q;
      pipe_error <= error;
      pipe_valid <= error_valid;
      pipe_index <= index;
    end
  end

  // Error times regressor, with the tap to update selected a cycle early.
  // A configuration write at this edge is bypassed into the selected tap. An
  // LMS update at this edge never hits it, because consecutive valid products
  // always name different taps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product <= '0;
      product_valid <= 1'b0;
      product_select <= '0;
      product_tap <= '0;
    end else begin
      product <= 22'($signed(pipe_error) * $signed({1'b0, regressor}));
      product_valid <= pipe_valid;
      product_select <= INDEXES'(1) << pipe_index;
      product_tap <= tap_write[pipe_index] ? tap_write_data : taps[pipe_index];
    end
  end

  // Step shift
  always_comb begin
    step = '0;
    for (int shift = 0; shift < 16; shift++) begin
      step = step | (mu_select[shift] ? 22'($signed(product) >>> shift) : 22'd0);
    end
  end

  // Saturating accumulate, split at bit 15. The low 15 bits are added while
  // the step's upper bits and the tap's sign are summed beside them, so the
  // range check waits only for the carry out of bit 14 and not for a 23-bit
  // carry. The result fits 16 bits when the upper sum plus that carry is -1
  // or 0, and an overflow always takes the sign of the step.
  assign low_sum = {1'b0, product_tap[14:0]} + {1'b0, step[14:0]};
  assign high_sum = {step[21], step[21:15]} + {8{product_tap[15]}};
  assign in_range = low_sum[15] ? (high_sum == 8'hfe || high_sum == 8'hff) : (high_sum == 8'hff || high_sum == 8'h00);
  assign result_sign = low_sum[15] ? (high_sum == 8'hfe) : (high_sum == 8'hff);
  assign updated_tap = in_range ? {result_sign, low_sum[14:0]} : {step[21], {15{!step[21]}}};

  // An update is taken only while the enable register is set, so an error
  // taken just before the enable register falls changes no tap.
  assign update = product_valid & lms_enable & enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tap = 0; tap < INDEXES; tap++) begin
        taps[tap] <= '0;
      end
    end else begin
      for (int tap = 0; tap < INDEXES; tap++) begin
        if (tap_write[tap]) begin
          taps[tap] <= tap_write_data;
        end else if (update && product_select[tap]) begin
          taps[tap] <= updated_tap;
        end
      end
    end
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_taps
    assign lower_taps[16*tap +: 16] = taps[tap];
    assign upper_taps[16*tap +: 16] = taps[TAPS + tap];
  end

endmodule
