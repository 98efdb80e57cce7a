module fakeregfile_32x46 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output reg [45:0] rdata_out;
  input      [4:0]  raddr_in;
  input             ren_in;
  input      [45:0] wdata_in;
  input      [4:0]  waddr_in;
  input             wen_in;
  input      [45:0] wmask_in;
  input             rclk;
  input             wclk;

  reg [45:0] mem [0:31];

  // one cell of the instance named by +stuck is stuck at +stuck_value
  string  target;
  integer stuck_bit;
  integer stuck_word;
  integer stuck_value;
  reg     faulty;

  initial begin
    faulty = 1'b0;
    stuck_bit = 0;
    stuck_word = 9;
    stuck_value = 0;
    if ($value$plusargs("stuck=%s", target)) begin
      faulty = (target == $sformatf("%m"));
    end
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_word=%d", stuck_word));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    if (faulty) begin
      $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_word, stuck_value);
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (faulty && raddr_in == stuck_word[4:0]) begin
        rdata_out[stuck_bit] <= stuck_value[0];
      end
    end else begin
      rdata_out <= {46{1'bx}};
    end
  end

endmodule
