// A CCU2C whose carry input is a constant starts a chain, and nextpnr would give it a feed-in
// slice of its own. The first half is rebuilt to produce its carry from A0 and B0 alone, with
// its lookup table held at zero so that the carry input is ignored and left undriven, and its
// sum moves to a LUT4 beside the chain. Cells with a varying C0 or D0 are left as they are.
module CCU2C (
  input  CIN,
  input  A0, B0, C0, D0,
  input  A1, B1, C1, D1,
  output S0, S1,
  output COUT
);

  parameter [15:0] INIT0 = 16'h0000;
  parameter [15:0] INIT1 = 16'h0000;
  parameter INJECT1_0 = "YES";
  parameter INJECT1_1 = "YES";

  parameter _TECHMAP_CONSTMSK_CIN_ = 0;
  parameter _TECHMAP_CONSTVAL_CIN_ = 0;
  parameter _TECHMAP_CONSTMSK_C0_  = 0;
  parameter _TECHMAP_CONSTVAL_C0_  = 0;
  parameter _TECHMAP_CONSTMSK_D0_  = 0;
  parameter _TECHMAP_CONSTVAL_D0_  = 0;

  localparam HEAD = _TECHMAP_CONSTMSK_CIN_ && _TECHMAP_CONSTMSK_C0_ && _TECHMAP_CONSTMSK_D0_ &&
                    (_TECHMAP_CONSTVAL_CIN_ === 1'b0 || _TECHMAP_CONSTVAL_CIN_ === 1'b1) &&
                    (_TECHMAP_CONSTVAL_C0_ === 1'b0 || _TECHMAP_CONSTVAL_C0_ === 1'b1) &&
                    (_TECHMAP_CONSTVAL_D0_ === 1'b0 || _TECHMAP_CONSTVAL_D0_ === 1'b1);

  wire _TECHMAP_FAIL_ = !HEAD;

  // TABLES OVER A0 AND B0
  function [3:0] head_table;
    input sum;
    integer index;
    reg propagate, generate_bit, carry_in;
    begin
      carry_in = _TECHMAP_CONSTVAL_CIN_;
      for (index = 0; index < 4; index = index + 1) begin
        propagate    = INIT0[{_TECHMAP_CONSTVAL_D0_ ? 1'b1 : 1'b0, _TECHMAP_CONSTVAL_C0_ ? 1'b1 : 1'b0, index[1:0]}];
        generate_bit = INJECT1_0 == "YES" ? 1'b0 : INIT0[index];
        if (sum)
          head_table[index] = propagate ^ (INJECT1_0 == "YES" ? 1'b0 : carry_in);
        else
          head_table[index] = propagate ? carry_in : generate_bit;
      end
    end
  endfunction

  localparam [3:0] CARRY_TABLE = head_table(1'b0);
  localparam [3:0] SUM_TABLE   = head_table(1'b1);

  // D0 high selects the zero upper half of the table, so the first half propagates nothing.
  CCU2C #(
    .INIT0     ({12'h000, CARRY_TABLE}),
    .INIT1     (INIT1),
    .INJECT1_0 ("NO"),
    .INJECT1_1 (INJECT1_1)
  ) _TECHMAP_REPLACE_ (
    .CIN  (1'bx),
    .A0   (A0), .B0 (B0), .C0 (1'b0), .D0 (1'b1),
    .A1   (A1), .B1 (B1), .C1 (C1), .D1 (D1),
    .S0   (),
    .S1   (S1),
    .COUT (COUT)
  );

  LUT4 #(.INIT({12'h000, SUM_TABLE})) sum (.A(A0), .B(B0), .C(1'b0), .D(1'b0), .Z(S0));

endmodule
