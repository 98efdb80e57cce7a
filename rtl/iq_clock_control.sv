module iq_clock_control (
  input  logic func_clk,
  input  logic tck,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out,
  output logic tck_selected
);

  localparam logic [2:0] ARMED        = 3'd0;
  localparam logic [2:0] FIRST_PULSE  = 3'd5;
  localparam logic [2:0] SECOND_PULSE = 3'd6;
  localparam logic [2:0] DONE         = 3'd7;

  logic shift_request;
  logic tck_enable;
  logic func_enable;

  assign shift_request = test_mode & scan_en;

  // functional side
  // this side is forced to the running state while test_mode is low, which
  // starts the functional clock without any tck edge
  logic [2:0] sync_meta;
  logic [2:0] sync_out;
  logic       func_mode;
  logic       shift_mode;
  logic       tck_off;

  iq_async_reset_flop #(
    .WIDTH       (3),
    .RESET_VALUE (3'b101)
  ) u_func_sync_meta (
    .clk     (func_clk),
    .clear_n (test_mode),
    .d       ({~test_mode, shift_request, ~tck_enable}),
    .q       (sync_meta)
  );

  iq_async_reset_flop #(
    .WIDTH       (3),
    .RESET_VALUE (3'b101)
  ) u_func_sync_out (
    .clk     (func_clk),
    .clear_n (test_mode),
    .d       (sync_meta),
    .q       (sync_out)
  );

  assign func_mode  = sync_out[2];
  assign shift_mode = sync_out[1];
  assign tck_off    = sync_out[0];

  // capture pulse sequence
  // steps 1 to 4 let scan_en settle at every flop before the two pulses
  logic [2:0] step;
  logic [2:0] step_next;
  logic       func_enable_next;

  always_comb begin
    step_next = step;
    if (func_mode || shift_mode) begin
      step_next = ARMED;
    end else if (step == ARMED) begin
      if (tck_off) begin
        step_next = 3'd1;
      end
    end else if (step != DONE) begin
      step_next = step + 3'd1;
    end
  end

  assign func_enable_next = tck_off
                          & (func_mode | (step_next == FIRST_PULSE) | (step_next == SECOND_PULSE));

  iq_async_reset_flop #(
    .WIDTH       (4),
    .RESET_VALUE (4'b1000)
  ) u_func_state (
    .clk     (func_clk),
    .clear_n (test_mode),
    .d       ({func_enable_next, step_next}),
    .q       ({func_enable, step})
  );

  logic func_gated;

  iq_clock_gate u_func_gate (
    .clk     (func_clk),
    .en      (func_enable),
    .test_en (1'b0),
    .gclk    (func_gated)
  );

  // test clock side
  // cleared while shift is not requested, to keep a parked tck from holding
  // the mux and to stop tck at the root as soon as scan_en falls
  logic tck_n;
  logic func_off_meta;
  logic func_off;

  assign tck_n = ~tck;

  iq_async_reset_flop #(
    .WIDTH (2)
  ) u_tck_sync (
    .clk     (tck),
    .clear_n (shift_request),
    .d       ({func_off_meta, ~func_enable}),
    .q       ({func_off, func_off_meta})
  );

  iq_async_reset_flop u_tck_enable (
    .clk     (tck_n),
    .clear_n (shift_request),
    .d       (func_off),
    .q       (tck_enable)
  );

  logic tck_gated;

  AND2x2_ASAP7_75t_R u_tck_and (
    .A (tck),
    .B (tck_enable),
    .Y (tck_gated)
  );

  OR2x2_ASAP7_75t_R u_clock_or (
    .A (func_gated),
    .B (tck_gated),
    .Y (clk_out)
  );

  assign tck_selected = tck_enable;

endmodule
