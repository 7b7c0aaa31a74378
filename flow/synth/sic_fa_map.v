// ============================================================
// sic_fa_map.v
// Full adders of the multipliers' carry-save trees as kit cells
// ============================================================

// The kit's full adder gives both outputs inverted, and inverting all three
// inputs inverts both outputs. A tree level of the first kind ($fa) takes
// its inputs as they are and inverts its outputs back; one of the second
// kind ($__SIC_FA_INV) inverts its inputs and gives its outputs as they
// are. Where a level of one kind feeds a level of the other, the two
// inverters cancel in ABC, so the tree's levels alternate between the two
// kinds. A bit with a constant input is left to ABC as plain logic.

(* techmap_celltype = "$fa" *)
module _sic_fa_true (A, B, C, X, Y);
  parameter WIDTH = 1;
  (* force_downto *) input  [WIDTH-1:0] A, B, C;
  (* force_downto *) output [WIDTH-1:0] X, Y;
  parameter _TECHMAP_CONSTMSK_A_ = 0;
  parameter _TECHMAP_CONSTMSK_B_ = 0;
  parameter _TECHMAP_CONSTMSK_C_ = 0;
  genvar i;
  generate for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
    if (_TECHMAP_CONSTMSK_A_[i] || _TECHMAP_CONSTMSK_B_[i] || _TECHMAP_CONSTMSK_C_[i]) begin : g_logic
      assign Y[i] = A[i] ^ B[i] ^ C[i];
      assign X[i] = (A[i] & B[i]) | (A[i] & C[i]) | (B[i] & C[i]);
    end else begin : g_cell
      wire con, sn;
      FAx1_ASAP7_75t_L fa (.A(A[i]), .B(B[i]), .CI(C[i]), .CON(con), .SN(sn));
      assign X[i] = ~con;
      assign Y[i] = ~sn;
    end
  end endgenerate
endmodule

(* techmap_celltype = "$__SIC_FA_INV" *)
module _sic_fa_inv (A, B, C, X, Y);
  parameter WIDTH = 1;
  (* force_downto *) input  [WIDTH-1:0] A, B, C;
  (* force_downto *) output [WIDTH-1:0] X, Y;
  parameter _TECHMAP_CONSTMSK_A_ = 0;
  parameter _TECHMAP_CONSTMSK_B_ = 0;
  parameter _TECHMAP_CONSTMSK_C_ = 0;
  genvar i;
  generate for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
    if (_TECHMAP_CONSTMSK_A_[i] || _TECHMAP_CONSTMSK_B_[i] || _TECHMAP_CONSTMSK_C_[i]) begin : g_logic
      assign Y[i] = A[i] ^ B[i] ^ C[i];
      assign X[i] = (A[i] & B[i]) | (A[i] & C[i]) | (B[i] & C[i]);
    end else begin : g_cell
      FAx1_ASAP7_75t_L fa (.A(~A[i]), .B(~B[i]), .CI(~C[i]), .CON(X[i]), .SN(Y[i]));
    end
  end endgenerate
endmodule
