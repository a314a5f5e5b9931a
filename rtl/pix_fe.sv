// ============================================================================
// pix_fe.sv: pixel front end
// ============================================================================

module pix_fe (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        phase0,
    input  logic        phase1,
    input  logic        capture_en,
    input  logic [7:0]  threshold,
    input  logic [15:0] expose,
    input  logic        led_en,
    input  logic        sensor_run,
    input  logic        standby,
    input  logic [7:0]  pix_d,
    input  logic        pix_fval,
    input  logic        pix_lval,
    output logic        pix_exp,
    output logic        pix_led,
    output logic        pix_rst_n,
    output logic        pix_stby,
    output logic        raw_a_men,
    output logic        raw_a_wen,
    output logic [7:0]  raw_a_addr,
    output logic [31:0] raw_a_wdata,
    output logic        raw_b_men,
    output logic        raw_b_ren,
    output logic [7:0]  raw_b_addr,
    input  logic [31:0] raw_b_rdata,
    output logic        bkg_a_men,
    output logic        bkg_a_wen,
    output logic [7:0]  bkg_a_addr,
    output logic [31:0] bkg_a_wdata,
    output logic        bkg_b_men,
    output logic        bkg_b_ren,
    output logic [7:0]  bkg_b_addr,
    input  logic [31:0] bkg_b_rdata,
    output logic        px_valid,
    output logic [6:0]  px_row,
    output logic [6:0]  px_col,
    output logic        px_dark,
    output logic [6:0]  px_weight,
    output logic        px_last_col,
    output logic        px_frame_end,
    output logic        fe_busy
);

    logic       frame_fall;
    logic       frame_done;
    logic       active;
    logic       input_done;
    logic [7:0] lines_done;

    pix_capture u_capture (
        .clk         (clk),
        .rst_n       (rst_n),
        .phase0      (phase0),
        .phase1      (phase1),
        .capture_en  (capture_en),
        .sensor_run  (sensor_run),
        .pix_d       (pix_d),
        .pix_fval    (pix_fval),
        .pix_lval    (pix_lval),
        .frame_done  (frame_done),
        .frame_fall  (frame_fall),
        .active      (active),
        .input_done  (input_done),
        .lines_done  (lines_done),
        .raw_a_men   (raw_a_men),
        .raw_a_wen   (raw_a_wen),
        .raw_a_addr  (raw_a_addr),
        .raw_a_wdata (raw_a_wdata)
    );

    pix_filter u_filter (
        .clk          (clk),
        .rst_n        (rst_n),
        .active       (active),
        .input_done   (input_done),
        .lines_done   (lines_done),
        .threshold    (threshold),
        .frame_done   (frame_done),
        .raw_b_men    (raw_b_men),
        .raw_b_ren    (raw_b_ren),
        .raw_b_addr   (raw_b_addr),
        .raw_b_rdata  (raw_b_rdata),
        .bkg_a_men    (bkg_a_men),
        .bkg_a_wen    (bkg_a_wen),
        .bkg_a_addr   (bkg_a_addr),
        .bkg_a_wdata  (bkg_a_wdata),
        .bkg_b_men    (bkg_b_men),
        .bkg_b_ren    (bkg_b_ren),
        .bkg_b_addr   (bkg_b_addr),
        .bkg_b_rdata  (bkg_b_rdata),
        .px_valid     (px_valid),
        .px_row       (px_row),
        .px_col       (px_col),
        .px_dark      (px_dark),
        .px_weight    (px_weight),
        .px_last_col  (px_last_col),
        .px_frame_end (px_frame_end)
    );

    pix_strobe u_strobe (
        .clk        (clk),
        .rst_n      (rst_n),
        .phase1     (phase1),
        .frame_fall (frame_fall),
        .expose     (expose),
        .led_en     (led_en),
        .sensor_run (sensor_run),
        .standby    (standby),
        .pix_exp    (pix_exp),
        .pix_led    (pix_led),
        .pix_rst_n  (pix_rst_n),
        .pix_stby   (pix_stby)
    );

    assign fe_busy = active;

    // The raw line buffer has no conflict logic. The writer stays at least
    // one line ahead of both reads while the sensor keeps its line blanking.
    always_ff @(posedge clk) begin
        raw_write_apart : assert (rst_n !== 1'b1 || !(raw_a_men & raw_b_men & (raw_a_addr == raw_b_addr)));
    end

endmodule
