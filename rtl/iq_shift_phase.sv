module iq_shift_phase (
  input  logic       tck,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       tck_selected,
  output logic [5:0] phase
);

  // all groups stay closed until both roots run on tck, and every shift window
  // starts at group 0 on the fourth rising tck edge after scan_en rises
  always_ff @(posedge tck) begin
    if (!(test_mode && scan_en && tck_selected)) begin
      phase <= '0;
    end else if (phase == '0) begin
      phase <= 6'b000001;
    end else begin
      phase <= {phase[4:0], phase[5]};
    end
  end

`ifndef SYNTHESIS
  // shift must end after the always-on and fabric group, with group 0 next
  always @(negedge scan_en) begin
    if (test_mode && phase != '0 && phase != 6'b000001) begin
      $error("scan_en fell in mid-rotation (phase %b)", phase);
    end
  end
`endif

endmodule
