// ============================================================================
// mutant_block_macros.v : SRAM pins as the block proof sees them
// ============================================================================

// A macro acts on its address, data and mask only while A_MEN is high, and
// on data and mask only in a write. Both sides see these pins gated alike,
// so that an address that moves while the macro is idle is no difference.

(* blackbox *)
module proof_pins_512x32 (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM
);
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM
);

    proof_pins_512x32 u_pins (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_MEN & A_WEN),
        .A_REN       (A_MEN & A_REN),
        .A_ADDR      (A_MEN ? A_ADDR : '0),
        .A_DIN       (A_MEN & A_WEN ? A_DIN : '0),
        .A_DLY       (A_DLY),
        .A_DOUT      (A_DOUT),
        .A_BM        (A_MEN & A_WEN ? A_BM : '0),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

endmodule

(* blackbox *)
module proof_pins_256x48 (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [47:0] A_DIN,
    input         A_DLY,
    output [47:0] A_DOUT,
    input  [47:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [47:0] A_BIST_DIN,
    input  [47:0] A_BIST_BM
);
endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [47:0] A_DIN,
    input         A_DLY,
    output [47:0] A_DOUT,
    input  [47:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [47:0] A_BIST_DIN,
    input  [47:0] A_BIST_BM
);

    proof_pins_256x48 u_pins (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_MEN & A_WEN),
        .A_REN       (A_MEN & A_REN),
        .A_ADDR      (A_MEN ? A_ADDR : '0),
        .A_DIN       (A_MEN & A_WEN ? A_DIN : '0),
        .A_DLY       (A_DLY),
        .A_DOUT      (A_DOUT),
        .A_BM        (A_MEN & A_WEN ? A_BM : '0),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

endmodule
