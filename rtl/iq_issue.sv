module iq_issue #(
  parameter int ENTRIES = 24
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [1:0]                miss,

  // grants from the selects
  input  logic [4*ENTRIES-1:0]      alu_grant,
  input  logic [4*ENTRIES-1:0]      load_grant,
  output logic [4*ENTRIES-1:0]      alu_grant_q,
  output logic [4*ENTRIES-1:0]      load_grant_q,
  output logic [3:0]                alu_granted,

  // payload reads, copy 0 for the ALU port and copy 1 for the load port
  output logic [3:0]                alu_ren,
  output logic [19:0]               alu_raddr,
  output logic [3:0]                load_ren,
  output logic [19:0]               load_raddr,
  input  logic [183:0]              alu_rdata,
  input  logic [183:0]              load_rdata,

  // granted entry fields from each slice
  input  logic [31:0]               alu_dest,
  input  logic [7:0]                alu_kind,
  input  logic [31:0]               alu_src_a,
  input  logic [31:0]               alu_src_b,
  input  logic [31:0]               alu_src_c,
  input  logic [31:0]               alu_ltag,
  input  logic [31:0]               alu_vector,
  input  logic [31:0]               load_tag,
  input  logic [3:0]                load_half,
  input  logic [31:0]               load_src_a,
  input  logic [31:0]               load_src_b,
  input  logic [31:0]               load_vector,

  output logic [3:0]                iss_alu_valid,
  output logic [7:0]                iss_alu_kind,
  output logic [183:0]              iss_alu_payload,
  output logic [31:0]               iss_alu_dest,
  output logic [31:0]               iss_alu_src_a,
  output logic [31:0]               iss_alu_src_b,
  output logic [31:0]               iss_alu_src_c,
  output logic [31:0]               iss_alu_ltag,
  output logic [3:0]                iss_alu_spec,
  output logic [15:0]               iss_alu_vec,
  output logic [1:0]                iss_ld_valid,
  output logic [1:0]                iss_ld_half,
  output logic [91:0]               iss_ld_payload,
  output logic [15:0]               iss_ld_tag,
  output logic [15:0]               iss_ld_src_a,
  output logic [15:0]               iss_ld_src_b,
  output logic [1:0]                iss_ld_spec,
  output logic [7:0]                iss_ld_vec,

  output logic [3:0]                slice_active,
  output logic                      live
);

  // grant registers
  always_ff @(posedge clk) begin
    if (rst) begin
      alu_grant_q <= '0;
      load_grant_q <= '0;
    end else begin
      alu_grant_q <= alu_grant;
      load_grant_q <= load_grant;
    end
  end

  logic [3:0] load_granted;

  for (genvar k = 0; k < 4; k++) begin : g_slice_read
    logic [ENTRIES-1:0] alu_onehot;
    logic [ENTRIES-1:0] load_onehot;

    assign alu_onehot = alu_grant_q[ENTRIES*k +: ENTRIES];
    assign load_onehot = load_grant_q[ENTRIES*k +: ENTRIES];
    assign alu_granted[k] = |alu_onehot;
    assign load_granted[k] = |load_onehot;

    always_comb begin
      alu_raddr[5*k +: 5] = '0;
      load_raddr[5*k +: 5] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        alu_raddr[5*k +: 5] = alu_raddr[5*k +: 5] | ({5{alu_onehot[i]}} & 5'(i));
        load_raddr[5*k +: 5] = load_raddr[5*k +: 5] | ({5{load_onehot[i]}} & 5'(i));
      end
    end
  end

  assign alu_ren = alu_granted;
  assign load_ren = load_granted;

  // ALU ports: grant, SRAM read, issue register
  logic [3:0]   alu_read_valid_q;
  logic [7:0]   alu_read_kind_q;
  logic [31:0]  alu_read_dest_q;
  logic [31:0]  alu_read_src_a_q;
  logic [31:0]  alu_read_src_b_q;
  logic [31:0]  alu_read_src_c_q;
  logic [31:0]  alu_read_ltag_q;
  logic [23:0]  alu_read_vector_q;

  for (genvar k = 0; k < 4; k++) begin : g_alu
    logic [7:0] grant_vector;
    logic [5:0] read_vector;
    logic       grant_kill;
    logic       read_kill;

    // the read stage keeps ages 2 to 4 of each channel
    assign grant_vector = alu_vector[8*k +: 8];
    assign read_vector = alu_read_vector_q[6*k +: 6];
    assign grant_kill = (grant_vector[3] & miss[0]) | (grant_vector[7] & miss[1]);
    assign read_kill = (read_vector[2] & miss[0]) | (read_vector[5] & miss[1]);

    always_ff @(posedge clk) begin
      if (rst) begin
        alu_read_valid_q[k] <= 1'b0;
        iss_alu_valid[k] <= 1'b0;
      end else begin
        alu_read_valid_q[k] <= alu_granted[k] & ~grant_kill;
        iss_alu_valid[k] <= alu_read_valid_q[k] & ~read_kill;
      end
    end

    always_ff @(posedge clk) begin
      alu_read_kind_q[2*k +: 2] <= alu_kind[2*k +: 2];
      alu_read_dest_q[8*k +: 8] <= alu_dest[8*k +: 8];
      alu_read_src_a_q[8*k +: 8] <= alu_src_a[8*k +: 8];
      alu_read_src_b_q[8*k +: 8] <= alu_src_b[8*k +: 8];
      alu_read_src_c_q[8*k +: 8] <= alu_src_c[8*k +: 8];
      alu_read_ltag_q[8*k +: 8] <= alu_ltag[8*k +: 8];
      alu_read_vector_q[6*k +: 6] <= {grant_vector[6:4], grant_vector[2:0]};

      iss_alu_kind[2*k +: 2] <= alu_read_kind_q[2*k +: 2];
      iss_alu_payload[46*k +: 46] <= alu_rdata[46*k +: 46];
      iss_alu_dest[8*k +: 8] <= alu_read_dest_q[8*k +: 8];
      iss_alu_src_a[8*k +: 8] <= alu_read_src_a_q[8*k +: 8];
      iss_alu_src_b[8*k +: 8] <= alu_read_src_b_q[8*k +: 8];
      iss_alu_src_c[8*k +: 8] <= alu_read_src_c_q[8*k +: 8];
      iss_alu_ltag[8*k +: 8] <= alu_read_ltag_q[8*k +: 8];
      // port vector: bit 2j for this cycle's return on channel j, bit 2j+1 for the previous one
      iss_alu_vec[4*k +: 4] <= {read_vector[4], read_vector[3], read_vector[1], read_vector[0]};
      iss_alu_spec[k] <= |{read_vector[4], read_vector[3], read_vector[1], read_vector[0]};
    end

  end

  // load ports: the pair's two slices share one port
  logic [1:0]   load_read_valid_q;
  logic [1:0]   load_read_second_q;
  logic [1:0]   load_read_half_q;
  logic [15:0]  load_read_tag_q;
  logic [15:0]  load_read_src_a_q;
  logic [15:0]  load_read_src_b_q;
  logic [11:0]  load_read_vector_q;

  for (genvar p = 0; p < 2; p++) begin : g_load
    logic [7:0] grant_vector;
    logic [5:0] read_vector;
    logic       grant_kill;
    logic       read_kill;

    // a slice that is not granted drives zero fields
    assign grant_vector = load_vector[16*p +: 8] | load_vector[16*p + 8 +: 8];
    assign read_vector = load_read_vector_q[6*p +: 6];
    assign grant_kill = (grant_vector[3] & miss[0]) | (grant_vector[7] & miss[1]);
    assign read_kill = (read_vector[2] & miss[0]) | (read_vector[5] & miss[1]);

    always_ff @(posedge clk) begin
      if (rst) begin
        load_read_valid_q[p] <= 1'b0;
        iss_ld_valid[p] <= 1'b0;
      end else begin
        load_read_valid_q[p] <= (load_granted[2*p] | load_granted[2*p+1]) & ~grant_kill;
        iss_ld_valid[p] <= load_read_valid_q[p] & ~read_kill;
      end
    end

    always_ff @(posedge clk) begin
      load_read_second_q[p] <= load_granted[2*p+1];
      load_read_half_q[p] <= load_half[2*p] | load_half[2*p+1];
      load_read_tag_q[8*p +: 8] <= load_tag[16*p +: 8] | load_tag[16*p + 8 +: 8];
      load_read_src_a_q[8*p +: 8] <= load_src_a[16*p +: 8] | load_src_a[16*p + 8 +: 8];
      load_read_src_b_q[8*p +: 8] <= load_src_b[16*p +: 8] | load_src_b[16*p + 8 +: 8];
      load_read_vector_q[6*p +: 6] <= {grant_vector[6:4], grant_vector[2:0]};

      iss_ld_half[p] <= load_read_half_q[p];
      iss_ld_payload[46*p +: 46] <= load_read_second_q[p] ? load_rdata[46*(2*p+1) +: 46] : load_rdata[46*(2*p) +: 46];
      iss_ld_tag[8*p +: 8] <= load_read_tag_q[8*p +: 8];
      iss_ld_src_a[8*p +: 8] <= load_read_src_a_q[8*p +: 8];
      iss_ld_src_b[8*p +: 8] <= load_read_src_b_q[8*p +: 8];
      iss_ld_vec[4*p +: 4] <= {read_vector[4], read_vector[3], read_vector[1], read_vector[0]};
      iss_ld_spec[p] <= |{read_vector[4], read_vector[3], read_vector[1], read_vector[0]};
    end

  end

  // work of each slice still in the grant or SRAM-read stage
  for (genvar k = 0; k < 4; k++) begin : g_active
    assign slice_active[k] = alu_granted[k] | load_granted[k] | alu_read_valid_q[k]
                           | (load_read_valid_q[k/2] & (load_read_second_q[k/2] == (k % 2 == 1)));
  end

  assign live = |alu_granted | |load_granted | |alu_read_valid_q | |load_read_valid_q
              | |iss_alu_valid | |iss_ld_valid;

endmodule
