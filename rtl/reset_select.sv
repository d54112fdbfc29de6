// Test-mode reset bypass, one kept cell so that synthesis cannot fold the raw reset into the synchronized one
module reset_select (
  input  logic test_mode,
  input  logic raw_rst_n,
  input  logic synced_rst_n,
  output logic rst_out_n
);

  (* dont_touch = "true" *)
  sg13g2_mux2_1 u_cell (
    .A0 (synced_rst_n),
    .A1 (raw_rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
