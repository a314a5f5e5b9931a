// ============================================================================
// table_gen.sv: position table generator for both main sequences
// ============================================================================

module table_gen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [17:0] xcoef,
    input  logic [17:0] ycoef,
    input  logic        rebuild_cmd,
    input  logic        bist_active,
    input  logic        bist_done,
    input  logic        hold,
    output logic        busy,
    output logic        write,
    output logic [8:0]  xaddr,
    output logic [8:0]  yaddr,
    output logic [9:0]  wdata
);

    typedef enum logic [1:0] {
        IDLE  = 2'd0,
        CLEAR = 2'd1,
        FILL  = 2'd2
    } state_t;

    state_t     state;
    logic       pending;
    logic [8:0] count;
    logic [8:0] xstate;
    logic [8:0] ystate;

    logic       start;
    logic       clear_last;
    logic       fill_last;
    logic       xfeedback;
    logic       yfeedback;

    assign start      = pending && !hold && !bist_active && (state == IDLE);
    assign clear_last = (state == CLEAR) && (count == 9'd511);
    assign fill_last  = (state == FILL) && (count == 9'd510);
    assign xfeedback  = ^(xstate & xcoef[8:0]);
    assign yfeedback  = ^(ystate & ycoef[8:0]);

    // ------------------------------------------------------------------------
    // Rebuild requests
    // ------------------------------------------------------------------------

    // Pending resets to 1 so that both tables are built after every reset.
    // A request during a build, or a build cut short by BIST, queues one more.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b1;
        end else if (rebuild_cmd || bist_done) begin
            pending <= 1'b1;
        end else if (bist_active && (state != IDLE)) begin
            pending <= 1'b1;
        end else if (start) begin
            pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Clear then fill
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= 9'd0;
        end else if (bist_active) begin
            state <= IDLE;
            count <= 9'd0;
        end else if (start) begin
            state <= CLEAR;
            count <= 9'd0;
        end else if (clear_last) begin
            state <= FILL;
            count <= 9'd0;
        end else if (fill_last) begin
            state <= IDLE;
            count <= 9'd0;
        end else if (state != IDLE) begin
            count <= count + 9'd1;
        end
    end

    // The seeds load as the clear phase ends, more than 500 cycles after busy
    // rises, so a coefficient write accepted just before busy still counts.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xstate <= 9'd0;
            ystate <= 9'd0;
        end else if (clear_last) begin
            xstate <= xcoef[17:9];
            ystate <= ycoef[17:9];
        end else if (state == FILL) begin
            xstate <= {xstate[7:0], xfeedback};
            ystate <= {ystate[7:0], yfeedback};
        end
    end

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------

    assign busy  = pending || (state != IDLE) || bist_active;
    assign write = (state != IDLE) && !bist_active;
    assign xaddr = (state == FILL) ? xstate : count;
    assign yaddr = (state == FILL) ? ystate : count;
    assign wdata = (state == FILL) ? {1'b1, count} : 10'd0;

endmodule
