// ============================================================================
// ec_lms_tap_writes.sv : LMS outputs with the write bus as taps see it
// ============================================================================

// A tap loads write_data only in a cycle in which write_lane selects its lane,
// so the bus is compared in those cycles alone
module ec_lms_tap_writes #(
    parameter int LANES = 10
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                sample_step,
    input  logic                cancelling,
    input  logic                load_complete,
    input  logic                cfg_adapt,
    input  logic                cfg_bypass,
    input  logic [4:0]          cfg_step,
    input  logic [9:0]          residual_i,
    input  logic [9:0]          residual_q,
    input  logic                residual_clamp,
    output logic [3:0]          tap_select,
    output logic [3:0]          select_next,
    output logic                accumulate,
    output logic                sums_ready,
    input  logic [48*LANES-1:0] lane_taps,
    output logic [3:0]          symbol_lane,
    input  logic [2:0]          lms_symbol,
    input  logic                snap_start,
    output logic                snap_write,
    output logic [47:0]         snap_data,
    input  logic                load_write,
    input  logic [47:0]         load_data,
    output logic [47:0]         tap_write_data,
    output logic [LANES-1:0]    write_lane,
    output logic [9:0]          write_slot,
    output logic                updating
);

    logic [47:0] write_data;

    ec_lms #(.LANES(LANES)) u_lms (.*);

    assign tap_write_data = (write_lane != '0) ? write_data : '0;

endmodule
