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

  integer i;

  // write port
  // an unknown enable or address makes the whole array unknown
  always @(posedge wclk) begin
    if (wen_in === 1'bx || ^waddr_in === 1'bx) begin
      for (i = 0; i < 32; i = i + 1) begin
        mem[i] <= {46{1'bx}};
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // read and write of one word at one edge
  // both clock pins take one clock in this design, so the write edge is also
  // the read edge
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ren_in === 1'b1 && rclk === 1'b1 && raddr_in === waddr_in) begin
      $error("fakeregfile_32x46: read and write of word %0d at one edge", waddr_in);
    end
  end

  // read port
  // read data is unknown after a cycle without a read, as in the kit's model
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {46{1'bx}};
    end
  end

endmodule
