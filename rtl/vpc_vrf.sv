// Vertex register file

module vpc_vrf
  import vpc_pkg::*;
#(
  parameter int VRF_DEPTH = 32,
  localparam int EW = $clog2(VRF_DEPTH)
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // Write port at the end of V2
  input  logic                         vw_valid,
  input  logic [EW-1:0]                vw_entry,
  input  logic [VERTEX_W-1:0]          vw_data,

  // Cull read ports, addresses registered at T1
  input  logic                         read_load,
  input  logic [2:0][EW-1:0]           read_entry,
  output logic [2:0][VERTEX_W-1:0]     read_data,

  // Packer read port
  input  logic [EW-1:0]                pk_addr,
  output logic [VERTEX_W-1:0]          pk_data
);

  // One address copy drives the select of eight entries
  localparam int GROUP = 8;
  localparam int COPIES = (VRF_DEPTH + GROUP - 1) / GROUP;

  logic [VERTEX_W-1:0]           entries [VRF_DEPTH];
  logic                          address_clk;
  logic [2:0][COPIES-1:0][EW-1:0] address;
  logic [2:0][VRF_DEPTH-1:0]     read_select;
  logic [VRF_DEPTH-1:0]          pk_select;

  // Entries, each written through its own clock gate
  for (genvar entry = 0; entry < VRF_DEPTH; entry++) begin : g_entry
    logic                entry_clk;
    logic [VERTEX_W-1:0] data;

    vpc_clock_gate u_write_gate (
      .clk         (clk),
      .enable      ((vw_valid & (vw_entry == EW'(entry))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= vw_data;
    end

    assign entries[entry] = data;
  end

  // Address registers, replicated per group of entries
  vpc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_load | rst),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int port = 0; port < 3; port++) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        address[port][copy] <= read_entry[port];
      end
    end
  end

  // Decode each copy into the selects of its own group
  always_comb begin
    for (int port = 0; port < 3; port++) begin
      for (int entry = 0; entry < VRF_DEPTH; entry++) begin
        read_select[port][entry] = address[port][entry / GROUP] == EW'(entry);
      end
    end
    for (int entry = 0; entry < VRF_DEPTH; entry++) begin
      pk_select[entry] = pk_addr == EW'(entry);
    end
  end

  // AND-OR select across the file
  always_comb begin
    for (int port = 0; port < 3; port++) begin
      read_data[port] = '0;
      for (int entry = 0; entry < VRF_DEPTH; entry++) begin
        read_data[port] = read_data[port] | (entries[entry] & {VERTEX_W{read_select[port][entry]}});
      end
    end
    pk_data = '0;
    for (int entry = 0; entry < VRF_DEPTH; entry++) begin
      pk_data = pk_data | (entries[entry] & {VERTEX_W{pk_select[entry]}});
    end
  end

endmodule
