// ============================================================================
// mbist_ctrl.sv: March C- sequencer shared by every collar
// ============================================================================

module mbist_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    output logic       busy,
    output logic       done,

    output logic       func_block,
    output logic       bist_en,
    output logic       op_valid,
    output logic       op_write,
    output logic       op_port,
    output logic [8:0] op_addr,
    output logic       op_data
);

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_BLOCK,
        STATE_ENABLE,
        STATE_MARCH,
        STATE_DRAIN,
        STATE_DISABLE
    } state_t;

    // ------------------------------------------------------------------------
    // Sequence state
    // ------------------------------------------------------------------------

    // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
    // 4 down(r1,w0), 5 up(r0). Pass 0 runs on port A, pass 1 on port B.
    state_t     state;
    logic [2:0] wait_count;
    logic [2:0] element;
    logic       step;
    logic [8:0] count;
    logic       pass;

    logic       single_op;
    logic       element_end;
    logic       march_end;
    logic       wait_end;

    assign single_op   = (element == 3'd0) || (element == 3'd5);
    assign element_end = (count == 9'd511) && (single_op || step);
    assign march_end   = element_end && (element == 3'd5) && pass;
    assign wait_end    = (wait_count == 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= STATE_IDLE;
            wait_count <= 3'd0;
            element    <= 3'd0;
            step       <= 1'b0;
            count      <= 9'd0;
            pass       <= 1'b0;
        end else begin
            wait_count <= wait_end ? 3'd0 : wait_count - 3'd1;

            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state      <= STATE_BLOCK;
                        wait_count <= 3'd1;
                    end
                end
                STATE_BLOCK: begin
                    if (wait_end) begin
                        state      <= STATE_ENABLE;
                        wait_count <= 3'd1;
                    end
                end
                STATE_ENABLE: begin
                    if (wait_end) begin
                        state   <= STATE_MARCH;
                        element <= 3'd0;
                        step    <= 1'b0;
                        count   <= 9'd0;
                        pass    <= 1'b0;
                    end
                end
                STATE_MARCH: begin
                    step <= single_op ? 1'b0 : ~step;
                    if (single_op || step) begin
                        count <= count + 9'd1;
                    end
                    if (march_end) begin
                        state      <= STATE_DRAIN;
                        wait_count <= 3'd3;
                    end else if (element_end && element == 3'd5) begin
                        element <= 3'd0;
                        pass    <= 1'b1;
                    end else if (element_end) begin
                        element <= element + 3'd1;
                    end
                end
                STATE_DRAIN: begin
                    if (wait_end) begin
                        state      <= STATE_DISABLE;
                        wait_count <= 3'd2;
                    end
                end
                STATE_DISABLE: begin
                    if (wait_end) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Operation out
    // ------------------------------------------------------------------------

    logic       descending;
    logic       read_data;
    logic       write_data;

    assign descending = (element == 3'd3) || (element == 3'd4);
    assign read_data  = (element == 3'd2) || (element == 3'd4);
    assign write_data = (element == 3'd1) || (element == 3'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            func_block <= 1'b0;
            bist_en    <= 1'b0;
            op_valid   <= 1'b0;
            op_write   <= 1'b0;
            op_port    <= 1'b0;
            op_addr    <= 9'd0;
            op_data    <= 1'b0;
            done       <= 1'b0;
        end else begin
            func_block <= (state != STATE_IDLE) && !(state == STATE_DISABLE && wait_end);
            bist_en    <= (state == STATE_ENABLE) || (state == STATE_MARCH) || (state == STATE_DRAIN);
            op_valid   <= (state == STATE_MARCH);
            op_write   <= (element == 3'd0) || step;
            op_port    <= pass;
            op_addr    <= descending ? ~count : count;
            op_data    <= ((element == 3'd0) || step) ? write_data : read_data;
            done       <= (state == STATE_DISABLE) && wait_end;
        end
    end

    // busy stays high in the cycle of done, so that the host's DONE, which
    // host_regs loads from done, and the table generator's rebuild request
    // take over from busy with no cycle between.
    assign busy = (state != STATE_IDLE) || done;

endmodule
