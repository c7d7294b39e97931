// Label SRAM model
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Store the write data as it is, and read the old word on every access like the kit's macro
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

`ifdef GCE_BANK_COUNT
  // Count accesses by instance path for the cluster bench, which compares them with the accesses its gates imply
  string path;

  initial begin
    path = $sformatf("%m");
    gce_tb_pkg::bank_register(path);
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      gce_tb_pkg::bank_access(path, we_in);
    end
  end
`endif

endmodule
