// ============================================================================
// mbist_collar.sv: BIST port driver and checker beside one SRAM
// ============================================================================

module mbist_collar #(
    parameter int WIDTH     = 32,
    parameter int ADDR_BITS = 8,
    parameter bit TWO_PORT  = 1'b0
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 clear,

    input  logic                 func_block,
    input  logic                 bist_en_in,
    input  logic                 op_valid,
    input  logic                 op_write,
    input  logic                 op_port,
    input  logic [8:0]           op_addr,
    input  logic                 op_data,

    output logic                 func_allow,
    output logic                 bist_en,
    output logic                 a_bist_men,
    output logic                 a_bist_wen,
    output logic                 a_bist_ren,
    output logic                 b_bist_men,
    output logic                 b_bist_wen,
    output logic                 b_bist_ren,
    output logic [ADDR_BITS-1:0] bist_addr,
    output logic [WIDTH-1:0]     bist_wdata,

    input  logic [WIDTH-1:0]     a_rdata,
    input  logic [WIDTH-1:0]     b_rdata,
    output logic                 fail
);

    // ------------------------------------------------------------------------
    // Operation stage
    // ------------------------------------------------------------------------

    // The shared sequence runs over 512 addresses and two passes, and each
    // collar takes only the operations that fit its macro.
    logic in_range;
    logic port_used;
    logic active;
    logic block;
    logic data;

    assign in_range  = ({1'b0, op_addr} < (10'd1 << ADDR_BITS));
    assign port_used = TWO_PORT || !op_port;
    assign active    = op_valid && in_range && port_used;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block      <= 1'b0;
            bist_en    <= 1'b0;
            a_bist_men <= 1'b0;
            b_bist_men <= 1'b0;
            a_bist_wen <= 1'b0;
            a_bist_ren <= 1'b0;
            bist_addr  <= '0;
            data       <= 1'b0;
        end else begin
            block      <= func_block;
            bist_en    <= bist_en_in;
            a_bist_men <= active && !op_port;
            b_bist_men <= active && op_port;
            a_bist_wen <= active && op_write;
            a_bist_ren <= active && !op_write;
            bist_addr  <= op_addr[ADDR_BITS-1:0];
            data       <= op_data;
        end
    end

    assign func_allow = !block;
    assign b_bist_wen = a_bist_wen;
    assign b_bist_ren = a_bist_ren;
    assign bist_wdata = {WIDTH{data}};

    // ------------------------------------------------------------------------
    // Read check
    // ------------------------------------------------------------------------

    // Read data reaches the wrapper's register two edges after the macro
    // pins, so the expected value follows the same delay.
    logic [2:0] check;
    logic [2:0] expect_data;
    logic [2:0] expect_port;
    logic [WIDTH-1:0] read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check       <= 3'd0;
            expect_data <= 3'd0;
            expect_port <= 3'd0;
        end else begin
            check       <= {check[1:0], active && !op_write};
            expect_data <= {expect_data[1:0], op_data};
            expect_port <= {expect_port[1:0], op_port};
        end
    end

    assign read_data = (TWO_PORT && expect_port[2]) ? b_rdata : a_rdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (clear) begin
            fail <= 1'b0;
        end else if (check[2] && read_data != {WIDTH{expect_data[2]}}) begin
            fail <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Enable hand-over
    // ------------------------------------------------------------------------

    // The macros allow no access in the cycle before or after BIST_EN
    // changes, functional or BIST.
    always_ff @(posedge clk) begin
        no_access_around_enable_edge : assert (rst_n !== 1'b1 || $past(rst_n) !== 1'b1 || bist_en == $past(bist_en)
            || (!func_allow && !a_bist_men && !b_bist_men
                && !$past(func_allow) && !$past(a_bist_men) && !$past(b_bist_men)));
        no_access_after_enable_edge : assert (rst_n !== 1'b1 || $past(rst_n, 2) !== 1'b1 || $past(bist_en) == $past(bist_en, 2)
            || (!func_allow && !a_bist_men && !b_bist_men));
    end

endmodule
