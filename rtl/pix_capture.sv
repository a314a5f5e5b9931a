// ============================================================================
// pix_capture.sv: pixel bus sampling and raw line writer
// ============================================================================

module pix_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        phase0,
    input  logic        phase1,
    input  logic        capture_en,
    input  logic        sensor_run,
    input  logic [7:0]  pix_d,
    input  logic        pix_fval,
    input  logic        pix_lval,
    input  logic        frame_done,
    output logic        frame_fall,
    output logic        active,
    output logic        input_done,
    output logic [7:0]  lines_done,
    output logic        raw_a_men,
    output logic        raw_a_wen,
    output logic [7:0]  raw_a_addr,
    output logic [31:0] raw_a_wdata
);

    // ------------------------------------------------------------------------
    // Pixel bus sampling
    // ------------------------------------------------------------------------

    // These registers load only on phase-0 edges and have no logic in front,
    // so the paths from the pixel pads are four-cycle paths.
    logic [7:0] sample_data;
    logic       sample_fval;
    logic       sample_lval;
    logic       last_fval;
    logic       last_line;
    logic       sampled;
    logic       primed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_data <= 8'd0;
            sample_fval <= 1'b0;
            sample_lval <= 1'b0;
            last_fval   <= 1'b0;
            last_line   <= 1'b0;
            sampled     <= 1'b0;
            primed      <= 1'b0;
        end else if (phase0) begin
            sample_data <= pix_d;
            sample_fval <= pix_fval;
            sample_lval <= pix_lval;
            last_fval   <= sample_fval;
            last_line   <= sample_fval & sample_lval;
            sampled     <= sensor_run;
            primed      <= sampled & sensor_run;
        end
    end

    // Sampling only on phase 0
    always_ff @(posedge clk) begin
        sampled_on_phase0 : assert (rst_n !== 1'b1 || $past(rst_n) !== 1'b1 || $past(phase0)
            || ({sample_data, sample_fval, sample_lval, last_fval, last_line}
                == $past({sample_data, sample_fval, sample_lval, last_fval, last_line})));
    end

    // ------------------------------------------------------------------------
    // Frame and line events
    // ------------------------------------------------------------------------

    // Events are taken in the phase-1 cycle, the one right after the sample.
    // They wait for two samples after reset or after the sensor is started,
    // so a frame already under way then is not taken for a new one.
    logic in_line;
    logic frame_rise;
    logic line_fall;
    logic accept;
    logic receiving;
    logic taking;
    logic [7:0] column;

    assign in_line    = sample_fval & sample_lval;
    assign frame_rise = phase1 & primed & sample_fval & ~last_fval;
    assign frame_fall = phase1 & primed & ~sample_fval & last_fval;
    assign line_fall  = phase1 & primed & ~in_line & last_line;
    assign accept     = frame_rise & capture_en & ~active;
    assign taking     = receiving | accept;
    assign input_done = active & ~receiving;

    // Frame state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active    <= 1'b0;
            receiving <= 1'b0;
        end else begin
            if (accept) begin
                active    <= 1'b1;
                receiving <= 1'b1;
            end else begin
                if (frame_done) begin
                    active <= 1'b0;
                end
                if (frame_fall | ~sensor_run) begin
                    receiving <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Raw line writer
    // ------------------------------------------------------------------------

    // The column and line counts are cleared when a frame ends, so they are
    // already zero in the cycle that accepts the next frame, whose first
    // pixel can come with the rising pix_fval.

    logic pixel;
    logic line_end;

    assign pixel    = phase1 & in_line & taking & ~column[7] & ~lines_done[7];
    assign line_end = line_fall & receiving & (column != 8'd0) & ~lines_done[7];

    // Column and line counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column     <= 8'd0;
            lines_done <= 8'd0;
        end else if (frame_done) begin
            column     <= 8'd0;
            lines_done <= 8'd0;
        end else if (line_end) begin
            column     <= 8'd0;
            lines_done <= lines_done + 8'd1;
        end else if (pixel) begin
            column     <= column + 8'd1;
        end
    end

    // Four pixels a word, lowest column in byte 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_a_men   <= 1'b0;
            raw_a_addr  <= 8'd0;
            raw_a_wdata <= 32'd0;
        end else begin
            raw_a_men <= pixel & (column[1:0] == 2'd3);
            if (pixel) begin
                raw_a_addr <= {lines_done[2:0], column[6:2]};
                case (column[1:0])
                    2'd0:    raw_a_wdata[7:0]   <= sample_data;
                    2'd1:    raw_a_wdata[15:8]  <= sample_data;
                    2'd2:    raw_a_wdata[23:16] <= sample_data;
                    default: raw_a_wdata[31:24] <= sample_data;
                endcase
            end
        end
    end

    assign raw_a_wen = 1'b1;

endmodule
