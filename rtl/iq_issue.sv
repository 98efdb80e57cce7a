module iq_issue #(
  parameter int ENTRIES = 16
) (
  input  logic [3:0]                slice_clk,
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
  logic [3:0] load_granted;

  for (genvar k = 0; k < 4; k++) begin : g_slice_read
    logic [ENTRIES-1:0] alu_onehot_grant_q;
    logic [ENTRIES-1:0] load_onehot_grant_q;

    always_ff @(posedge slice_clk[k]) begin
      if (rst) begin
        alu_onehot_grant_q <= '0;
        load_onehot_grant_q <= '0;
      end else begin
        alu_onehot_grant_q <= alu_grant[ENTRIES*k +: ENTRIES];
        load_onehot_grant_q <= load_grant[ENTRIES*k +: ENTRIES];
      end
    end

    assign alu_grant_q[ENTRIES*k +: ENTRIES] = alu_onehot_grant_q;
    assign load_grant_q[ENTRIES*k +: ENTRIES] = load_onehot_grant_q;
    assign alu_granted[k] = |alu_onehot_grant_q;
    assign load_granted[k] = |load_onehot_grant_q;

    always_comb begin
      alu_raddr[5*k +: 5] = '0;
      load_raddr[5*k +: 5] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        alu_raddr[5*k +: 5] = alu_raddr[5*k +: 5] | ({5{alu_onehot_grant_q[i]}} & 5'(i));
        load_raddr[5*k +: 5] = load_raddr[5*k +: 5] | ({5{load_onehot_grant_q[i]}} & 5'(i));
      end
    end
  end

  assign alu_ren = alu_granted;
  assign load_ren = load_granted;

  // ALU ports: grant, SRAM read, issue register
  logic [3:0] alu_read_valid;

  for (genvar k = 0; k < 4; k++) begin : g_alu
    logic [7:0] grant_vector;
    logic       grant_kill;
    logic       read_kill;

    logic       read_valid_q;
    logic [1:0] read_kind_q;
    logic [7:0] read_dest_q;
    logic [7:0] read_src_a_q;
    logic [7:0] read_src_b_q;
    logic [7:0] read_src_c_q;
    logic [7:0] read_ltag_q;
    logic [5:0] read_vector_q;

    logic        valid_q;
    logic [1:0]  kind_q;
    logic [45:0] payload_q;
    logic [7:0]  dest_q;
    logic [7:0]  src_a_q;
    logic [7:0]  src_b_q;
    logic [7:0]  src_c_q;
    logic [7:0]  ltag_q;
    logic [3:0]  vec_q;
    logic        spec_q;

    // the read stage keeps ages 2 to 4 of each channel
    assign grant_vector = alu_vector[8*k +: 8];
    assign grant_kill = (grant_vector[3] & miss[0]) | (grant_vector[7] & miss[1]);
    assign read_kill = (read_vector_q[2] & miss[0]) | (read_vector_q[5] & miss[1]);

    always_ff @(posedge slice_clk[k]) begin
      if (rst) begin
        read_valid_q <= 1'b0;
        valid_q <= 1'b0;
      end else begin
        read_valid_q <= alu_granted[k] & ~grant_kill;
        valid_q <= read_valid_q & ~read_kill;
      end
    end

    always_ff @(posedge slice_clk[k]) begin
      read_kind_q <= alu_kind[2*k +: 2];
      read_dest_q <= alu_dest[8*k +: 8];
      read_src_a_q <= alu_src_a[8*k +: 8];
      read_src_b_q <= alu_src_b[8*k +: 8];
      read_src_c_q <= alu_src_c[8*k +: 8];
      read_ltag_q <= alu_ltag[8*k +: 8];
      read_vector_q <= {grant_vector[6:4], grant_vector[2:0]};

      kind_q <= read_kind_q;
      payload_q <= alu_rdata[46*k +: 46];
      dest_q <= read_dest_q;
      src_a_q <= read_src_a_q;
      src_b_q <= read_src_b_q;
      src_c_q <= read_src_c_q;
      ltag_q <= read_ltag_q;
      // port vector: bit 2j for this cycle's return on channel j, bit 2j+1 for the previous one
      vec_q <= {read_vector_q[4], read_vector_q[3], read_vector_q[1], read_vector_q[0]};
      spec_q <= |{read_vector_q[4], read_vector_q[3], read_vector_q[1], read_vector_q[0]};
    end

    assign alu_read_valid[k] = read_valid_q;
    assign iss_alu_valid[k] = valid_q;
    assign iss_alu_kind[2*k +: 2] = kind_q;
    assign iss_alu_payload[46*k +: 46] = payload_q;
    assign iss_alu_dest[8*k +: 8] = dest_q;
    assign iss_alu_src_a[8*k +: 8] = src_a_q;
    assign iss_alu_src_b[8*k +: 8] = src_b_q;
    assign iss_alu_src_c[8*k +: 8] = src_c_q;
    assign iss_alu_ltag[8*k +: 8] = ltag_q;
    assign iss_alu_vec[4*k +: 4] = vec_q;
    assign iss_alu_spec[k] = spec_q;
  end

  // load ports: the pair's two slices share one port, which is clocked with the pair's first slice
  logic [1:0] load_read_valid;
  logic [1:0] load_read_second;

  for (genvar p = 0; p < 2; p++) begin : g_load
    logic [7:0] grant_vector;
    logic       grant_kill;
    logic       read_kill;

    logic       read_valid_q;
    logic       read_second_q;
    logic       read_half_q;
    logic [7:0] read_tag_q;
    logic [7:0] read_src_a_q;
    logic [7:0] read_src_b_q;
    logic [5:0] read_vector_q;

    logic        valid_q;
    logic        half_q;
    logic [45:0] payload_q;
    logic [7:0]  tag_q;
    logic [7:0]  src_a_q;
    logic [7:0]  src_b_q;
    logic [3:0]  vec_q;
    logic        spec_q;

    // a slice that is not granted drives zero fields
    assign grant_vector = load_vector[16*p +: 8] | load_vector[16*p + 8 +: 8];
    assign grant_kill = (grant_vector[3] & miss[0]) | (grant_vector[7] & miss[1]);
    assign read_kill = (read_vector_q[2] & miss[0]) | (read_vector_q[5] & miss[1]);

    always_ff @(posedge slice_clk[2*p]) begin
      if (rst) begin
        read_valid_q <= 1'b0;
        valid_q <= 1'b0;
      end else begin
        read_valid_q <= (load_granted[2*p] | load_granted[2*p+1]) & ~grant_kill;
        valid_q <= read_valid_q & ~read_kill;
      end
    end

    always_ff @(posedge slice_clk[2*p]) begin
      read_second_q <= load_granted[2*p+1];
      read_half_q <= load_half[2*p] | load_half[2*p+1];
      read_tag_q <= load_tag[16*p +: 8] | load_tag[16*p + 8 +: 8];
      read_src_a_q <= load_src_a[16*p +: 8] | load_src_a[16*p + 8 +: 8];
      read_src_b_q <= load_src_b[16*p +: 8] | load_src_b[16*p + 8 +: 8];
      read_vector_q <= {grant_vector[6:4], grant_vector[2:0]};

      half_q <= read_half_q;
      payload_q <= read_second_q ? load_rdata[46*(2*p+1) +: 46] : load_rdata[46*(2*p) +: 46];
      tag_q <= read_tag_q;
      src_a_q <= read_src_a_q;
      src_b_q <= read_src_b_q;
      vec_q <= {read_vector_q[4], read_vector_q[3], read_vector_q[1], read_vector_q[0]};
      spec_q <= |{read_vector_q[4], read_vector_q[3], read_vector_q[1], read_vector_q[0]};
    end

    assign load_read_valid[p] = read_valid_q;
    assign load_read_second[p] = read_second_q;
    assign iss_ld_valid[p] = valid_q;
    assign iss_ld_half[p] = half_q;
    assign iss_ld_payload[46*p +: 46] = payload_q;
    assign iss_ld_tag[8*p +: 8] = tag_q;
    assign iss_ld_src_a[8*p +: 8] = src_a_q;
    assign iss_ld_src_b[8*p +: 8] = src_b_q;
    assign iss_ld_vec[4*p +: 4] = vec_q;
    assign iss_ld_spec[p] = spec_q;
  end

  // port stages behind each slice gate
  for (genvar k = 0; k < 4; k++) begin : g_active
    logic load_port_active;

    if (k % 2 == 0) begin : g_load_host
      assign load_port_active = load_granted[k] | load_granted[k+1] | load_read_valid[k/2] | iss_ld_valid[k/2];
    end else begin : g_load_guest
      assign load_port_active = load_granted[k] | (load_read_valid[k/2] & load_read_second[k/2]);
    end

    assign slice_active[k] = alu_granted[k] | alu_read_valid[k] | iss_alu_valid[k] | load_port_active;
  end

  assign live = |alu_granted | |load_granted | |alu_read_valid | |load_read_valid
              | |iss_alu_valid | |iss_ld_valid;

endmodule
