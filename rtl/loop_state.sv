// Loop state store of the 24 channels
module loop_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [3:0]  byte_mask,
  output logic [31:0] read_data
);

  logic        select_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;
  logic [3:0]  mask_q;
  logic [31:0] macro_data;
  logic        access_clk;

  // macro inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      select_q <= access;
      write_q <= access & write;
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    address_q <= address;
    data_q <= write_data;
    mask_q <= byte_mask;
  end

  sram_256x32 u_sram (
    .clk        (clk),
    .select     (select_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (data_q),
    .write_mask ({{8{mask_q[3]}}, {8{mask_q[2]}}, {8{mask_q[1]}}, {8{mask_q[0]}}}),
    .read_data  (macro_data)
  );

  // The macro output feeds this flop alone because its clock-to-data time leaves little of the cycle.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
