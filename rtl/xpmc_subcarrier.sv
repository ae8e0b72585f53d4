// Cross-phase modulation canceller for one subcarrier. Symbols enter at the
// west, their power goes out to the neighbors and the vectors wait in the
// symbol delay while the neighbors' powers pass the two filters and the phase
// unit, which then rotate them on the way east. The error from carrier
// recovery trains the filter taps through the LMS unit.

module xpmc_subcarrier #(
  parameter int TAPS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] sym_in_data,
  input  logic         sym_in_valid,
  output logic [127:0] sym_out_data,
  output logic         sym_out_valid,
  input  logic [9:0]   err_in_data,
  input  logic         err_in_valid,
  output logic [11:0]  pwr_out_data,
  output logic         pwr_out_valid,
  input  logic [11:0]  pwr_lower_data,
  input  logic         pwr_lower_valid,
  input  logic [11:0]  pwr_upper_data,
  input  logic         pwr_upper_valid,
  input  logic [15:0]  agg_in_data,
  input  logic         agg_in_valid,
  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [7:0]   cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic [31:0]  cfg_rsp_rdata,
  input  logic         enable,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                enable_q;
  logic                gate_enable;
  logic                west_clk;
  logic                rotation_clk;
  logic [5:0]          depth;
  logic [15:0]         mu_select;
  logic                lms_enable;
  logic [6:0]          loop_delay;
  logic [2*TAPS-1:0]   tap_write;
  logic [15:0]         tap_write_data;
  logic [TAPS*16-1:0]  lower_taps;
  logic [TAPS*16-1:0]  upper_taps;
  logic [127:0]        in_data;
  logic                in_valid;
  logic [127:0]        delayed_data;
  logic                delayed_valid;
  logic [11:0]         lower_sample;
  logic [11:0]         upper_sample;
  logic [27:0]         lower_sum;
  logic [27:0]         upper_sum;
  logic signed [9:0]   sine;
  logic signed [9:0]   cosine;
  logic [6:0]          history_offset;
  logic                history_upper;
  logic [11:0]         regressor;

  // Chains are stitched after placement
  assign scan_out = '0;

  xpmc_subcarrier_regs #(
    .TAPS(TAPS)
  ) u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_rdata(cfg_rsp_rdata),
    .enable(enable),
    .enable_q(enable_q),
    .gate_enable(gate_enable),
    .depth(depth),
    .mu_select(mu_select),
    .lms_enable(lms_enable),
    .loop_delay(loop_delay),
    .tap_write(tap_write),
    .tap_write_data(tap_write_data),
    .lower_taps(lower_taps),
    .upper_taps(upper_taps)
  );

  // Root clock gates of this subcarrier's own symbols: the west branch (input
  // register, power unit, symbol delay) and the rotation. The filter branch
  // (neighbor filters, phase unit, power history and LMS pipeline) holds the
  // neighbors' power over time, and the neighbors run on while this
  // subcarrier is idle, so it stays on the ungated clock.
  xpmc_clock_gate u_west_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(west_clk)
  );

  xpmc_clock_gate u_rotation_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(rotation_clk)
  );

  // Symbol input register
  always_ff @(posedge west_clk) begin
    if (!rst_n) begin
      in_data <= '0;
      in_valid <= 1'b0;
    end else begin
      in_data <= sym_in_data;
      in_valid <= sym_in_valid & enable_q;
    end
  end

  xpmc_power_unit u_power (
    .clk(west_clk),
    .rst_n(rst_n),
    .data(in_data),
    .valid(in_valid),
    .pwr_out_data(pwr_out_data),
    .pwr_out_valid(pwr_out_valid)
  );

  xpmc_symbol_delay u_symbol_delay (
    .clk(west_clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .depth(depth),
    .out_data(delayed_data),
    .out_valid(delayed_valid)
  );

  xpmc_neighbor_filter #(
    .TAPS(TAPS)
  ) u_lower_filter (
    .clk(clk),
    .rst_n(rst_n),
    .power_data(pwr_lower_data),
    .power_valid(pwr_lower_valid),
    .taps(lower_taps),
    .sample(lower_sample),
    .sum(lower_sum)
  );

  xpmc_neighbor_filter #(
    .TAPS(TAPS)
  ) u_upper_filter (
    .clk(clk),
    .rst_n(rst_n),
    .power_data(pwr_upper_data),
    .power_valid(pwr_upper_valid),
    .taps(upper_taps),
    .sample(upper_sample),
    .sum(upper_sum)
  );

  xpmc_phase_unit u_phase (
    .clk(clk),
    .rst_n(rst_n),
    .agg_in_data(agg_in_data),
    .agg_in_valid(agg_in_valid),
    .lower_sum(lower_sum),
    .upper_sum(upper_sum),
    .sine(sine),
    .cosine(cosine)
  );

  xpmc_rotation u_rotation (
    .clk(rotation_clk),
    .rst_n(rst_n),
    .symbol_data(delayed_data),
    .symbol_valid(delayed_valid),
    .sine(sine),
    .cosine(cosine),
    .sym_out_data(sym_out_data),
    .sym_out_valid(sym_out_valid)
  );

  xpmc_power_history u_history (
    .clk(clk),
    .rst_n(rst_n),
    .lower_sample(lower_sample),
    .upper_sample(upper_sample),
    .read_offset(history_offset),
    .read_upper(history_upper),
    .regressor(regressor)
  );

  xpmc_lms_unit #(
    .TAPS(TAPS)
  ) u_lms (
    .clk(clk),
    .rst_n(rst_n),
    .err_in_data(err_in_data),
    .err_in_valid(err_in_valid),
    .enable_q(enable_q),
    .lms_enable(lms_enable),
    .mu_select(mu_select),
    .loop_delay(loop_delay),
    .tap_write(tap_write),
    .tap_write_data(tap_write_data),
    .regressor(regressor),
    .history_offset(history_offset),
    .history_upper(history_upper),
    .lower_taps(lower_taps),
    .upper_taps(upper_taps)
  );

endmodule
