// ============================================================================
// host_regs.sv: host registers, results and interrupt
// ============================================================================

module host_regs
    import dpd_pkg::*;
#(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         phase0,

    input  logic         reg_req,
    input  logic         reg_write,
    input  logic         reg_first,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_rvalid,
    output logic [31:0]  reg_rdata,

    output logic         capture_en,
    output logic         sensor_run,
    output logic         standby,
    output logic         led_en,
    output logic [7:0]   threshold,
    output logic [6:0]   window,
    output logic [15:0]  expose,
    output logic [17:0]  xcoef,
    output logic [17:0]  ycoef,
    output logic         rebuild_cmd,
    output logic         bist_start,
    output logic         ctrl_wake,

    input  logic         fe_busy,
    input  logic         blob_busy,
    input  logic         be_busy,
    input  logic         tab_busy,
    input  logic         bist_busy,
    input  logic         bist_done,
    input  logic [6:0]   bist_fail,

    input  logic         frame_done,
    input  logic         frame_dropped,
    input  logic         be_start,
    input  logic [15:0]  be_frame,
    input  logic [8:0]   be_dot_count,
    input  logic         be_overflow,
    input  logic         res_valid,
    input  logic [19:0]  res_x,
    input  logic [19:0]  res_y,
    input  logic [7:0]   res_status,
    input  logic [299:0] sym_matrix,

    output logic         irq
);

    // ------------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------------

    logic write_ctrl;
    logic write_status;
    logic write_thresh;
    logic write_window;
    logic write_expose;
    logic write_xcoef;
    logic write_ycoef;
    logic write_command;
    logic write_ack;

    assign write_ctrl    = reg_req && reg_write && (reg_addr == ADDR_CTRL);
    assign write_status  = reg_req && reg_write && (reg_addr == ADDR_STATUS);
    assign write_thresh  = reg_req && reg_write && (reg_addr == ADDR_THRESH);
    assign write_window  = reg_req && reg_write && (reg_addr == ADDR_WINDOW);
    assign write_expose  = reg_req && reg_write && (reg_addr == ADDR_EXPOSE);
    assign write_xcoef   = reg_req && reg_write && (reg_addr == ADDR_XCOEF);
    assign write_ycoef   = reg_req && reg_write && (reg_addr == ADDR_YCOEF);
    assign write_command = reg_req && reg_write && (reg_addr == ADDR_COMMAND);
    assign write_ack     = reg_req && reg_write && (reg_addr == ADDR_IRQ_ACK);

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    logic       ctrl_capture;
    logic [2:0] wake_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_capture <= 1'b0;
            sensor_run   <= 1'b0;
            standby      <= 1'b0;
            led_en       <= 1'b0;
            threshold    <= THRESH_RESET;
            window       <= WINDOW_RESET;
            expose       <= EXPOSE_RESET;
        end else begin
            if (write_ctrl) begin
                ctrl_capture <= reg_wdata[0];
                sensor_run   <= reg_wdata[1];
                standby      <= reg_wdata[2];
                led_en       <= reg_wdata[3];
            end
            if (write_thresh) begin
                threshold <= reg_wdata[7:0];
            end
            if (write_window) begin
                window <= reg_wdata[6:0];
            end
            if (write_expose) begin
                expose <= reg_wdata[15:0];
            end
        end
    end

    // The front end clock must run for two pixel periods after a change to
    // its settings, because its output registers load only on phase 1.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wake_count <= 3'd0;
        end else if (write_ctrl || write_thresh || write_window || write_expose) begin
            wake_count <= 3'd7;
        end else if (wake_count != 3'd0) begin
            wake_count <= wake_count - 3'd1;
        end
    end

    assign ctrl_wake  = (wake_count != 3'd0);
    assign capture_en = ctrl_capture & ~bist_busy;

    // ------------------------------------------------------------------------
    // Coefficients
    // ------------------------------------------------------------------------

    logic coef_refused;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xcoef <= XCOEF_RESET;
            ycoef <= YCOEF_RESET;
        end else if (!tab_busy) begin
            if (write_xcoef) begin
                xcoef <= {reg_wdata[24:16], reg_wdata[8:0]};
            end
            if (write_ycoef) begin
                ycoef <= {reg_wdata[24:16], reg_wdata[8:0]};
            end
        end
    end

    assign coef_refused = (write_xcoef || write_ycoef) && tab_busy;

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    logic bist_allowed;
    logic bist_refused;
    logic bist_finished;

    assign bist_allowed = !ctrl_capture && !fe_busy && !blob_busy && !frame_done && !be_busy && !tab_busy && !bist_busy;
    assign bist_refused = write_command && reg_wdata[1] && !bist_allowed;

    // A rebuild written together with an accepted BIST start is left to the
    // rebuild that follows BIST, and one written during BIST likewise.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start  <= 1'b0;
            rebuild_cmd <= 1'b0;
        end else begin
            bist_start  <= write_command && reg_wdata[1] && bist_allowed;
            rebuild_cmd <= write_command && reg_wdata[0] && !bist_busy && !(reg_wdata[1] && bist_allowed);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_finished <= 1'b0;
        end else if (bist_start) begin
            bist_finished <= 1'b0;
        end else if (bist_done) begin
            bist_finished <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Status flags and counters
    // ------------------------------------------------------------------------

    logic        sticky_bist;
    logic        sticky_coef;
    logic        sticky_drop;
    logic [15:0] drop_count;

    // A flag set in the cycle of its clear stays set, so no event is lost.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky_bist <= 1'b0;
            sticky_coef <= 1'b0;
            sticky_drop <= 1'b0;
        end else begin
            sticky_bist <= bist_refused  || (sticky_bist && !(write_status && reg_wdata[8]));
            sticky_coef <= coef_refused  || (sticky_coef && !(write_status && reg_wdata[9]));
            sticky_drop <= frame_dropped || (sticky_drop && !(write_status && reg_wdata[10]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 16'd0;
        end else if (frame_dropped) begin
            drop_count <= drop_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Decode time
    // ------------------------------------------------------------------------

    logic [19:0] cycle_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 20'd0;
        end else if (be_start) begin
            cycle_count <= 20'd1;
        end else if (be_busy && cycle_count != 20'hFFFFF) begin
            cycle_count <= cycle_count + 20'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Newest result
    // ------------------------------------------------------------------------

    logic [15:0]  live_frame;
    logic [7:0]   live_status;
    logic [8:0]   live_dots;
    logic         live_overflow;
    logic [19:0]  live_x;
    logic [19:0]  live_y;
    logic [19:0]  live_cycles;
    logic [299:0] live_symbols;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_frame    <= 16'd0;
            live_status   <= 8'd0;
            live_dots     <= 9'd0;
            live_overflow <= 1'b0;
            live_x        <= 20'd0;
            live_y        <= 20'd0;
            live_cycles   <= 20'd0;
            live_symbols  <= 300'd0;
        end else if (res_valid) begin
            live_frame    <= be_frame;
            live_status   <= res_status;
            live_dots     <= be_dot_count;
            live_overflow <= be_overflow;
            live_x        <= res_x;
            live_y        <= res_y;
            live_cycles   <= cycle_count;
            live_symbols  <= sym_matrix;
        end
    end

    // ------------------------------------------------------------------------
    // Result snapshot
    // ------------------------------------------------------------------------

    // The first read of the result block in a burst copies the newest result,
    // and the rest of the burst is served from the copy.
    logic         result_block;
    logic         snapped;
    logic         take_snapshot;

    logic [15:0]  snap_frame;
    logic [7:0]   snap_status;
    logic [8:0]   snap_dots;
    logic         snap_overflow;
    logic [19:0]  snap_x;
    logic [19:0]  snap_y;
    logic [19:0]  snap_cycles;
    logic [299:0] snap_symbols;

    assign result_block  = (reg_addr >= ADDR_FRAME) && (reg_addr <= ADDR_SYMBOLS_LAST);
    assign take_snapshot = reg_req && !reg_write && result_block && (reg_first || !snapped);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapped <= 1'b0;
        end else if (reg_req && !reg_write) begin
            snapped <= (snapped && !reg_first) || result_block;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_frame    <= 16'd0;
            snap_status   <= 8'd0;
            snap_dots     <= 9'd0;
            snap_overflow <= 1'b0;
            snap_x        <= 20'd0;
            snap_y        <= 20'd0;
            snap_cycles   <= 20'd0;
            snap_symbols  <= 300'd0;
        end else if (take_snapshot) begin
            snap_frame    <= live_frame;
            snap_status   <= live_status;
            snap_dots     <= live_dots;
            snap_overflow <= live_overflow;
            snap_x        <= live_x;
            snap_y        <= live_y;
            snap_cycles   <= live_cycles;
            snap_symbols  <= live_symbols;
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    logic [15:0] ack_frame;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_frame <= 16'd0;
        end else if (write_ack) begin
            ack_frame <= reg_wdata[15:0];
        end
    end

    // Loaded on phase 0 only, so the pin is a four-cycle path.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else if (phase0) begin
            irq <= (live_frame != ack_frame);
        end
    end

    always_ff @(posedge clk) begin
        irq_on_phase0 : assert (rst_n !== 1'b1 || $past(rst_n) !== 1'b1 || $past(phase0) || irq == $past(irq));
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic        read_pending;
    logic [15:0] read_addr;
    logic [31:0] read_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_addr    <= 16'd0;
        end else begin
            read_pending <= reg_req && !reg_write;
            if (reg_req && !reg_write) begin
                read_addr <= reg_addr;
            end
        end
    end

    always_comb begin
        read_word = 32'd0;
        case (read_addr)
            ADDR_ID:      read_word = CHIP_ID;
            ADDR_CTRL:    read_word = {28'd0, led_en, standby, sensor_run, ctrl_capture};
            ADDR_STATUS:  read_word = {21'd0, sticky_drop, sticky_coef, sticky_bist, 4'd0,
                                       bist_busy, tab_busy, be_busy, fe_busy | blob_busy};
            ADDR_THRESH:  read_word = {24'd0, threshold};
            ADDR_WINDOW:  read_word = {25'd0, window};
            ADDR_EXPOSE:  read_word = {16'd0, expose};
            ADDR_CONFIG:  read_word = {28'd0, 4'(LANES)};
            ADDR_DROPPED: read_word = {16'd0, drop_count};
            ADDR_XCOEF:   read_word = {7'd0, xcoef[17:9], 7'd0, xcoef[8:0]};
            ADDR_YCOEF:   read_word = {7'd0, ycoef[17:9], 7'd0, ycoef[8:0]};
            ADDR_FRAME:   read_word = {16'd0, snap_frame};
            ADDR_RESULT:  read_word = {6'd0, snap_overflow, snap_dots, 8'd0, snap_status};
            ADDR_POS_X:   read_word = {12'd0, snap_x};
            ADDR_POS_Y:   read_word = {12'd0, snap_y};
            ADDR_CYCLES:  read_word = {12'd0, snap_cycles};
            ADDR_IRQ_ACK: read_word = {16'd0, ack_frame};
            ADDR_BIST:    read_word = {17'd0, bist_fail, 5'd0, bist_busy,
                                       bist_finished && (bist_fail == 7'd0), bist_finished};
            default:      read_word = 32'd0;
        endcase

        for (int j = 0; j < MATRIX_SIZE; j++) begin
            if (read_addr == ADDR_SYMBOLS + 16'(j)) begin
                read_word = {2'd0, snap_symbols[30 * j +: 30]};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rvalid <= 1'b0;
            reg_rdata  <= 32'd0;
        end else begin
            reg_rvalid <= read_pending;
            if (read_pending) begin
                reg_rdata <= read_word;
            end
        end
    end

endmodule
