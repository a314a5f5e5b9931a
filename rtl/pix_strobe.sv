// ============================================================================
// pix_strobe.sv: exposure strobe and sensor control outputs
// ============================================================================

module pix_strobe (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        phase1,
    input  logic        frame_fall,
    input  logic [15:0] expose,
    input  logic        led_en,
    input  logic        sensor_run,
    input  logic        standby,
    output logic        pix_exp,
    output logic        pix_led,
    output logic        pix_rst_n,
    output logic        pix_stby
);

    // ------------------------------------------------------------------------
    // Exposure count
    // ------------------------------------------------------------------------

    // The strobe rises on the phase-1 edge right after the sample that sees
    // pix_fval low and stays high for EXPOSE pixel clock periods. A new fall
    // restarts the count, and a stopped sensor ends it.
    logic [15:0] exposure_left;
    logic        exposure_next;

    assign exposure_next = sensor_run & (frame_fall ? (expose != 16'd0) : (exposure_left != 16'd0));

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    // Every output loads only on a phase-1 edge, one core cycle after the
    // edge that raises pix_clk, to keep hold at the sensor.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exposure_left <= 16'd0;
            pix_exp       <= 1'b0;
            pix_led       <= 1'b0;
            pix_rst_n     <= 1'b0;
            pix_stby      <= 1'b0;
        end else if (phase1) begin
            if (!sensor_run) begin
                exposure_left <= 16'd0;
            end else if (frame_fall) begin
                exposure_left <= (expose != 16'd0) ? expose - 16'd1 : 16'd0;
            end else if (exposure_left != 16'd0) begin
                exposure_left <= exposure_left - 16'd1;
            end
            pix_exp   <= exposure_next;
            pix_led   <= exposure_next & led_en;
            pix_rst_n <= sensor_run;
            pix_stby  <= standby;
        end
    end

    always_ff @(posedge clk) begin
        outputs_on_phase1 : assert (rst_n !== 1'b1 || $past(rst_n) !== 1'b1 || $past(phase1)
            || ({pix_exp, pix_led, pix_rst_n, pix_stby} == $past({pix_exp, pix_led, pix_rst_n, pix_stby})));
    end

endmodule
