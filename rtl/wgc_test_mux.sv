// Test-mode select built from kit cells, so that the select stays a cell of its
// own and case analysis on it cuts the test input in functional mode
module wgc_test_mux (
  input  logic select,
  input  logic functional,
  input  logic test,
  output logic out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (select),
    .A2 (test),
    .B1 (select_n),
    .B2 (functional),
    .Y  (out)
  );

endmodule
