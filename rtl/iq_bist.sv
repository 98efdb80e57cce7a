module iq_bist (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         queue_empty,
  input  logic [367:0] rdata,
  output logic         hold,
  output logic         active,
  output logic         wen,
  output logic         ren,
  output logic [4:0]   addr,
  output logic [45:0]  wdata,
  output logic         done,
  output logic [7:0]   pass,
  output logic [7:0]   fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    RUN,
    FINISH,
    COMPLETE
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  logic [2:0] drain_count;
  logic [2:0] element;
  logic [4:0] address;
  logic       write_step;

  // march C- elements
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  logic read_value;
  logic write_value;
  logic descending;
  logic write_only;
  logic read_only;

  assign read_value  = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign write_only  = (element == 3'd0);
  assign read_only   = (element == LAST_ELEMENT);

  // a read and the write of the same word are never in one cycle, because
  // the macro model flags that as an error
  logic do_write;
  logic do_read;
  logic last_address;
  logic address_done;

  assign do_write     = (state == RUN) && (write_only || (!read_only && write_step));
  assign do_read      = (state == RUN) && (read_only || (!write_only && !write_step));
  assign last_address = descending ? (address == 5'd0) : (address == 5'd31);
  assign address_done = write_only || read_only || write_step;

  assign hold   = (state == DRAIN) || (state == RUN) || (state == FINISH);
  assign active = (state == RUN) || (state == FINISH);
  assign wen    = do_write;
  assign ren    = do_read;
  assign addr   = address;
  assign wdata  = {46{write_value}};

  // sequence
  always_ff @(posedge clk) begin
    if (rst || !start) begin
      state       <= IDLE;
      drain_count <= '0;
      element     <= '0;
      address     <= '0;
      write_step  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          state       <= DRAIN;
          drain_count <= '0;
        end
        DRAIN: begin
          // disp_ready falls a cycle after hold, and a last dispatch may be in flight
          if (drain_count != 3'd7) begin
            drain_count <= drain_count + 3'd1;
          end else if (queue_empty) begin
            state      <= RUN;
            element    <= '0;
            address    <= '0;
            write_step <= 1'b0;
          end
        end
        RUN: begin
          if (!address_done) begin
            write_step <= 1'b1;
          end else begin
            write_step <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 5'd1 : address + 5'd1;
            end else if (element == LAST_ELEMENT) begin
              state <= FINISH;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 5'd31 : 5'd0;
            end
          end
        end
        FINISH: begin
          state <= COMPLETE;
        end
        default: begin
          state <= COMPLETE;
        end
      endcase
    end
  end

  // read check, one cycle after the read
  logic check_valid;
  logic check_value;

  always_ff @(posedge clk) begin
    if (rst || !start) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
    end else begin
      check_valid <= do_read;
      check_value <= read_value;
    end
  end

  logic [7:0] mismatch;

  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      mismatch <= '0;
    end else if (check_valid) begin
      for (int m = 0; m < 8; m++) begin
        if (rdata[46*m +: 46] != {46{check_value}}) begin
          mismatch[m] <= 1'b1;
        end
      end
    end
  end

  // results
  // done, pass and fail are flops because the test domain samples them. pass and
  // fail load only at the edge at which done rises and have no reset, so they
  // hold until the next run ends
  always_ff @(posedge clk) begin
    if (rst || !start) begin
      done <= 1'b0;
    end else if (state == COMPLETE) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMPLETE && !done) begin
      pass <= ~mismatch;
      fail <= mismatch;
    end
  end

endmodule
