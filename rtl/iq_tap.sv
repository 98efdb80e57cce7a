module iq_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       bist_start,
  input  logic       bist_done,
  input  logic [7:0] bist_pass,
  input  logic [7:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } state_t;

  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  BIST   = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h20A5_1001;

  // controller
  state_t state;
  state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  logic [3:0] state_q;

  iq_async_reset_flop #(
    .WIDTH       (4),
    .RESET_VALUE (TEST_LOGIC_RESET)
  ) u_state (
    .clk     (tck),
    .clear_n (trst_n),
    .d       (state_next),
    .q       (state_q)
  );

  assign state = state_t'(state_q);

  // instruction register
  // no cell here reads an RTL register, because in simulation a cell can sample
  // such a register after it has changed on the same edge. the data registers
  // and tdo are RTL for that reason
  logic       tck_n;
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;
  logic [3:0] ir;
  logic [3:0] ir_next;

  assign tck_n = ~tck;

  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tdi, ir_shift[3:1]};
    end
  end

  iq_async_reset_flop #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0001)
  ) u_ir_shift (
    .clk     (tck),
    .clear_n (trst_n),
    .d       (ir_shift_next),
    .q       (ir_shift)
  );

  always_comb begin
    ir_next = ir;
    if (state == TEST_LOGIC_RESET) begin
      ir_next = IDCODE;
    end else if (state == UPDATE_IR) begin
      ir_next = ir_shift;
    end
  end

  // the instruction changes on the falling edge in Update-IR
  iq_async_reset_flop #(
    .WIDTH       (4),
    .RESET_VALUE (IDCODE)
  ) u_ir (
    .clk     (tck_n),
    .clear_n (trst_n),
    .d       (ir_next),
    .q       (ir)
  );

  // bist start
  // the decode is registered with the instruction, so the start that crosses to
  // the core comes straight from a flop and cannot glitch while the IR changes
  logic select_bist_next;
  logic select_bist;

  assign select_bist_next = (ir_next == BIST);

  iq_async_reset_flop u_bist_select (
    .clk     (tck_n),
    .clear_n (trst_n),
    .d       (select_bist_next),
    .q       (select_bist)
  );

  assign bist_start = select_bist;

  logic select_idcode;

  assign select_idcode = (ir == IDCODE);

  // bist status, held in the core and qualified by the synchronized done
  logic done_sync;

  iq_sync u_done_sync (
    .clk (tck),
    .rst (state == TEST_LOGIC_RESET),
    .d   (bist_done),
    .q   (done_sync)
  );

  // data registers
  logic [31:0] idcode_shift;
  logic [16:0] status_shift;
  logic        bypass_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
      status_shift <= {bist_fail & {8{done_sync}}, bist_pass & {8{done_sync}}, done_sync};
      bypass_shift <= 1'b0;
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end
      if (select_bist) begin
        status_shift <= {tdi, status_shift[16:1]};
      end
      if (!select_idcode && !select_bist) begin
        bypass_shift <= tdi;
      end
    end
  end

  // tdo on the falling edge
  logic tdo_next;

  always_comb begin
    tdo_next = 1'b0;
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        tdo_next = idcode_shift[0];
      end else if (select_bist) begin
        tdo_next = status_shift[0];
      end else begin
        tdo_next = bypass_shift;
      end
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
