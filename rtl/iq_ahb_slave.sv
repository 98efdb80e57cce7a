module iq_ahb_slave (
  input  logic         clk,
  input  logic         rst,
  input  logic         bus_rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         core_ready,
  output logic         fusion_en,
  output logic [3:0]   slice_en,
  output logic         snapshot_request,
  input  logic         snapshot_ack,
  input  logic [223:0] snapshot_held
);

  localparam logic [9:0] CTRL_WORD     = 10'h000;
  localparam logic [9:0] STATUS_WORD   = 10'h001;
  localparam logic [9:0] SNAPSHOT_WORD = 10'h002;
  localparam logic [9:0] UNLISTED_WORD = 10'h003;
  localparam logic [9:0] FIRST_COUNTER = 10'h004;
  localparam logic [9:0] LAST_COUNTER  = 10'h00A;

  typedef enum logic [1:0] {
    READY,
    ERROR_END,
    SNAPSHOT_WAIT
  } state_t;

  // core domain inputs
  // not reset: after a fabric reset alone they keep reporting the core's
  // state, so that a core that stays out of reset is never shown as in reset
  // and a new request is raised only on an acknowledge sampled low
  logic core_ready_sync;
  logic ack_sync;

  iq_sync u_core_ready_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  iq_sync u_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (snapshot_ack),
    .q   (ack_sync)
  );

  // address phase
  // the valid flag is cleared by the pin rather than the synchronized reset,
  // to keep an address phase in the first cycles after release. the master
  // drives IDLE while the pin is low, which keeps its input steady at release
  logic       data_phase;
  logic [9:0] data_word;
  logic       data_write;

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      data_phase <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
      data_word  <= ahb_haddr[11:2];
      data_write <= ahb_hwrite;
    end
  end

  // data phase decode
  logic counter_access;
  logic snapshot_write;
  logic needs_core;
  logic unlisted;
  logic decode_error;

  assign counter_access = (data_word >= FIRST_COUNTER) && (data_word <= LAST_COUNTER);
  assign snapshot_write = (data_word == SNAPSHOT_WORD) && data_write;
  assign needs_core     = (counter_access && !data_write) || snapshot_write;

  // an offset that the register table does not list (word 3, words 11 to 1023)
  // answers ERROR, as a counter read does while the core is in reset
  assign unlisted       = (data_word > LAST_COUNTER) || (data_word == UNLISTED_WORD);
  assign decode_error   = (needs_core && !core_ready_sync) || unlisted;

  // response
  state_t state;
  logic   ready_int;
  logic   error_int;

  always_comb begin
    ready_int = 1'b1;
    error_int = 1'b0;
    case (state)
      READY: begin
        if (data_phase) begin
          if (rst) begin
            ready_int = 1'b0;
          end else if (decode_error) begin
            ready_int = 1'b0;
            error_int = 1'b1;
          end else if (snapshot_write) begin
            ready_int = 1'b0;
          end
        end
      end
      ERROR_END: begin
        error_int = 1'b1;
      end
      SNAPSHOT_WAIT: begin
        if (!core_ready_sync) begin
          ready_int = 1'b0;
          error_int = 1'b1;
        end else begin
          ready_int = snapshot_request & ack_sync;
        end
      end
      default: begin
        ready_int = 1'b1;
      end
    endcase
  end

  // ready and OKAY while the pin holds the slave in reset
  assign ahb_hreadyout = ~bus_rst_n | ready_int;
  assign ahb_hresp     = bus_rst_n & error_int;

  // registers and snapshot handshake
  logic [6:0][31:0] read_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= READY;
      fusion_en        <= 1'b1;
      slice_en         <= 4'hF;
      snapshot_request <= 1'b0;
      read_count       <= '0;
    end else begin
      case (state)
        READY: begin
          if (data_phase) begin
            if (decode_error) begin
              state <= ERROR_END;
            end else if (snapshot_write) begin
              state <= SNAPSHOT_WAIT;
            end else if (data_write && data_word == CTRL_WORD) begin
              fusion_en <= ahb_hwdata[0];
              slice_en  <= ahb_hwdata[7:4];
            end
          end
        end
        ERROR_END: begin
          state <= READY;
        end
        SNAPSHOT_WAIT: begin
          if (!core_ready_sync) begin
            snapshot_request <= 1'b0;
            state            <= ERROR_END;
          end else if (snapshot_request && ack_sync) begin
            read_count       <= snapshot_held;
            snapshot_request <= 1'b0;
            state            <= READY;
          end else if (!snapshot_request && !ack_sync) begin
            snapshot_request <= 1'b1;
          end
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = '0;
    if (data_word == CTRL_WORD) begin
      ahb_hrdata[0]   = fusion_en;
      ahb_hrdata[7:4] = slice_en;
    end else if (data_word == STATUS_WORD) begin
      ahb_hrdata[0] = core_ready_sync;
    end else begin
      for (int k = 0; k < 7; k++) begin
        if (data_word == FIRST_COUNTER + 10'(k)) begin
          ahb_hrdata = read_count[k];
        end
      end
    end
  end

endmodule
