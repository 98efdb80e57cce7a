module iq_shift_phase (
  input  logic       tck,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       tck_selected,
  output logic [5:0] phase
);

  // every shift window opens group 0 on the seventh rising tck edge after
  // scan_en rises, however shift was entered, because entry straight from
  // functional mode needs up to five edges before both roots run on tck
  localparam int LEAD_IN = 6;

  logic       shift_request;
  logic [2:0] lead_count;
  logic [2:0] lead_count_next;
  logic       lead_done;
  logic [5:0] phase_next;

  assign shift_request = test_mode & scan_en;
  assign lead_done     = lead_count == 3'(LEAD_IN - 1);

  // lead-in count
  // cleared without a tck edge, because tck may be parked between shifts
  assign lead_count_next = lead_done ? lead_count : lead_count + 3'd1;

  iq_async_reset_flop #(
    .WIDTH (3)
  ) u_lead_count (
    .clk     (tck),
    .clear_n (shift_request),
    .d       (lead_count_next),
    .q       (lead_count)
  );

  // group rotation
  // all groups stay closed until both roots run on tck; the register is
  // cleared while test_mode is low, so that no stale phase opens a group on
  // the functional clock at a direct entry into shift
  always_comb begin
    if (!(shift_request && tck_selected)) begin
      phase_next = '0;
    end else if (phase == '0) begin
      phase_next = lead_done ? 6'b000001 : '0;
    end else begin
      phase_next = {phase[4:0], phase[5]};
    end
  end

  iq_async_reset_flop #(
    .WIDTH (6)
  ) u_phase (
    .clk     (tck),
    .clear_n (test_mode),
    .d       (phase_next),
    .q       (phase)
  );

`ifndef SYNTHESIS
  // both roots must run on tck by the end of the lead-in
  always @(posedge tck) begin
    if (shift_request && lead_done && phase == '0 && !tck_selected) begin
      $error("roots not on tck at the end of the shift lead-in");
    end
  end

  // shift must end after the always-on and fabric group, with group 0 next
  always @(negedge scan_en) begin
    if (test_mode && phase != '0 && phase != 6'b000001) begin
      $error("scan_en fell in mid-rotation (phase %b)", phase);
    end
  end
`endif

endmodule
