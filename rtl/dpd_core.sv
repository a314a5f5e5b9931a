// ============================================================================
// dpd_core.sv: decoder core, units, memories and dot bank switch
// ============================================================================

module dpd_core
    import dpd_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] pix_d,
    input  logic       pix_fval,
    input  logic       pix_lval,
    output logic       pix_clk,
    output logic       pix_exp,
    output logic       pix_led,
    output logic       pix_rst_n,
    output logic       pix_stby,
    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [3:0] scan_in,
    output logic [3:0] scan_out
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic        core_rst_n;
    logic        spi_clk;
    logic        spi_rst_n;
    logic [1:0]  phase;
    logic        phase0;
    logic        phase1;
    logic        booting;
    logic        fe_clk;
    logic        blob_clk;
    logic        gf_clk;
    logic        dec_clk;
    logic        bist_clk;

    logic        fe_wake;
    logic        blob_wake;
    logic        gf_wake;
    logic        dec_wake;
    logic        bist_wake;

    clk_rst u_clkrst (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .fe_wake    (fe_wake),
        .blob_wake  (blob_wake),
        .gf_wake    (gf_wake),
        .dec_wake   (dec_wake),
        .bist_wake  (bist_wake),
        .core_rst_n (core_rst_n),
        .spi_clk    (spi_clk),
        .spi_rst_n  (spi_rst_n),
        .phase      (phase),
        .phase0     (phase0),
        .phase1     (phase1),
        .pix_clk    (pix_clk),
        .booting    (booting),
        .fe_clk     (fe_clk),
        .blob_clk   (blob_clk),
        .gf_clk     (gf_clk),
        .dec_clk    (dec_clk),
        .bist_clk   (bist_clk)
    );

    // Scan chains are stitched after placement.
    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Signals between units
    // ------------------------------------------------------------------------

    logic        capture_en;
    logic        sensor_run;
    logic        standby;
    logic        led_en;
    logic [7:0]  threshold;
    logic [6:0]  window;
    logic [15:0] expose;
    logic [17:0] xcoef;
    logic [17:0] ycoef;
    logic        rebuild_cmd;
    logic        bist_start;
    logic        ctrl_wake;

    logic        px_valid;
    logic [6:0]  px_row;
    logic [6:0]  px_col;
    logic        px_dark;
    logic [6:0]  px_weight;
    logic        px_last_col;
    logic        px_frame_end;
    logic        fe_busy;

    logic        dot_we;
    logic [7:0]  dot_addr;
    logic [47:0] dot_wdata;
    logic        frame_done;
    logic [8:0]  dot_count;
    logic        dot_overflow;
    logic        blob_busy;

    logic        be_start;
    logic [8:0]  be_dot_count;
    logic        be_overflow;
    logic [15:0] be_frame;
    logic        be_busy;
    logic        frame_dropped;
    logic        be_dot_re;
    logic        be_dot_we;
    logic [7:0]  be_dot_addr;
    logic [47:0] be_dot_wdata;
    logic [47:0] be_dot_rdata;

    logic        map_valid;
    logic [15:0] map_u;
    logic [15:0] map_v;
    logic        map_done;
    logic        fit_ok;
    logic        gf_busy;

    logic [299:0] sym_matrix;
    logic        sym_ready;
    logic        sym_ok;

    logic        res_valid;
    logic [19:0] res_x;
    logic [19:0] res_y;
    logic [7:0]  res_status;
    logic        tab_busy;
    logic        sd_busy;

    logic        bist_busy;
    logic        bist_done;
    logic [6:0]  bist_fail;

    // ------------------------------------------------------------------------
    // Clock gate enables
    // ------------------------------------------------------------------------

    // Each enable also covers the unit's own output strobes, so that a strobe
    // never outlives its cycle behind a stopped clock.
    assign fe_wake   = capture_en | sensor_run | fe_busy | ctrl_wake | px_valid | px_frame_end;
    assign blob_wake = blob_busy | px_valid | px_frame_end | frame_done;
    assign gf_wake   = be_start | gf_busy | map_valid | map_done;
    assign dec_wake  = be_busy | map_valid | map_done | sym_ready | res_valid | sd_busy | tab_busy
                     | rebuild_cmd | bist_done;
    assign bist_wake = bist_start | bist_busy | bist_done;

    // ------------------------------------------------------------------------
    // Host interface
    // ------------------------------------------------------------------------

    logic        reg_req;
    logic        reg_write;
    logic        reg_first;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_rvalid;
    logic [31:0] reg_rdata;

    spi_slave u_spi (
        .spi_clk    (spi_clk),
        .spi_rst_n  (spi_rst_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .clk        (clk),
        .rst_n      (core_rst_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_first  (reg_first),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rvalid (reg_rvalid),
        .reg_rdata  (reg_rdata)
    );

    host_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .phase0        (phase0),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_first     (reg_first),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rvalid    (reg_rvalid),
        .reg_rdata     (reg_rdata),
        .capture_en    (capture_en),
        .sensor_run    (sensor_run),
        .standby       (standby),
        .led_en        (led_en),
        .threshold     (threshold),
        .window        (window),
        .expose        (expose),
        .xcoef         (xcoef),
        .ycoef         (ycoef),
        .rebuild_cmd   (rebuild_cmd),
        .bist_start    (bist_start),
        .ctrl_wake     (ctrl_wake),
        .fe_busy       (fe_busy),
        .blob_busy     (blob_busy),
        .be_busy       (be_busy),
        .tab_busy      (tab_busy),
        .bist_busy     (bist_busy),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .frame_done    (frame_done),
        .frame_dropped (frame_dropped),
        .be_start      (be_start),
        .be_frame      (be_frame),
        .be_dot_count  (be_dot_count),
        .be_overflow   (be_overflow),
        .res_valid     (res_valid),
        .res_x         (res_x),
        .res_y         (res_y),
        .res_status    (res_status),
        .sym_matrix    (sym_matrix),
        .irq           (irq)
    );

    // ------------------------------------------------------------------------
    // Pixel front end and line buffers
    // ------------------------------------------------------------------------

    logic        raw_a_men;
    logic        raw_a_wen;
    logic [7:0]  raw_a_addr;
    logic [31:0] raw_a_wdata;
    logic [31:0] raw_a_rdata;
    logic        raw_b_men;
    logic        raw_b_ren;
    logic [7:0]  raw_b_addr;
    logic [31:0] raw_b_rdata;

    logic        bkg_a_men;
    logic        bkg_a_wen;
    logic [7:0]  bkg_a_addr;
    logic [31:0] bkg_a_wdata;
    logic [31:0] bkg_a_rdata;
    logic        bkg_b_men;
    logic        bkg_b_ren;
    logic [7:0]  bkg_b_addr;
    logic [31:0] bkg_b_rdata;

    pix_fe u_fe (
        .clk          (fe_clk),
        .rst_n        (core_rst_n),
        .phase0       (phase0),
        .phase1       (phase1),
        .capture_en   (capture_en),
        .threshold    (threshold),
        .expose       (expose),
        .led_en       (led_en),
        .sensor_run   (sensor_run),
        .standby      (standby),
        .pix_d        (pix_d),
        .pix_fval     (pix_fval),
        .pix_lval     (pix_lval),
        .pix_exp      (pix_exp),
        .pix_led      (pix_led),
        .pix_rst_n    (pix_rst_n),
        .pix_stby     (pix_stby),
        .raw_a_men    (raw_a_men),
        .raw_a_wen    (raw_a_wen),
        .raw_a_addr   (raw_a_addr),
        .raw_a_wdata  (raw_a_wdata),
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
        .px_frame_end (px_frame_end),
        .fe_busy      (fe_busy)
    );

    // ------------------------------------------------------------------------
    // Blob extractor
    // ------------------------------------------------------------------------

    logic        acc_men;
    logic        acc_wen;
    logic        acc_ren;
    logic [7:0]  acc_addr;
    logic [63:0] acc_wdata;
    logic [63:0] acc_rdata;

    blob_ext u_blob (
        .clk          (blob_clk),
        .rst_n        (core_rst_n),
        .window       (window),
        .px_valid     (px_valid),
        .px_row       (px_row),
        .px_col       (px_col),
        .px_dark      (px_dark),
        .px_weight    (px_weight),
        .px_last_col  (px_last_col),
        .px_frame_end (px_frame_end),
        .acc_men      (acc_men),
        .acc_wen      (acc_wen),
        .acc_ren      (acc_ren),
        .acc_addr     (acc_addr),
        .acc_wdata    (acc_wdata),
        .acc_rdata    (acc_rdata),
        .dot_we       (dot_we),
        .dot_addr     (dot_addr),
        .dot_wdata    (dot_wdata),
        .frame_done   (frame_done),
        .dot_count    (dot_count),
        .dot_overflow (dot_overflow),
        .blob_busy    (blob_busy)
    );

    // ------------------------------------------------------------------------
    // Dot bank switch
    // ------------------------------------------------------------------------

    // The extractor fills bank[bank_sel] while the back end works on the
    // other bank. A frame that completes while the back end is busy is
    // dropped, and its bank is filled again by the next frame. The back end
    // is free again in the cycle of its result.
    logic        bank_sel;
    logic [15:0] frame_number;
    logic        accept;

    assign accept = frame_done && (!be_busy || res_valid);

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bank_sel      <= 1'b0;
            frame_number  <= 16'd0;
            be_start      <= 1'b0;
            be_busy       <= 1'b0;
            be_dot_count  <= 9'd0;
            be_overflow   <= 1'b0;
            be_frame      <= 16'd0;
            frame_dropped <= 1'b0;
        end else begin
            be_start      <= accept;
            frame_dropped <= frame_done && !accept;
            if (frame_done) begin
                frame_number <= frame_number + 16'd1;
            end
            if (accept) begin
                bank_sel     <= ~bank_sel;
                be_busy      <= 1'b1;
                be_dot_count <= dot_count;
                be_overflow  <= dot_overflow;
                be_frame     <= frame_number + 16'd1;
            end else if (res_valid) begin
                be_busy <= 1'b0;
            end
        end
    end

    logic        dots0_men;
    logic        dots0_wen;
    logic        dots0_ren;
    logic [7:0]  dots0_addr;
    logic [47:0] dots0_wdata;
    logic [47:0] dots0_rdata;
    logic        dots1_men;
    logic        dots1_wen;
    logic        dots1_ren;
    logic [7:0]  dots1_addr;
    logic [47:0] dots1_wdata;
    logic [47:0] dots1_rdata;

    assign dots0_men    = bank_sel ? (be_dot_re | be_dot_we) : dot_we;
    assign dots0_wen    = bank_sel ? be_dot_we               : dot_we;
    assign dots0_ren    = bank_sel ? be_dot_re               : 1'b0;
    assign dots0_addr   = bank_sel ? be_dot_addr             : dot_addr;
    assign dots0_wdata  = bank_sel ? be_dot_wdata            : dot_wdata;

    assign dots1_men    = bank_sel ? dot_we    : (be_dot_re | be_dot_we);
    assign dots1_wen    = bank_sel ? dot_we    : be_dot_we;
    assign dots1_ren    = bank_sel ? 1'b0      : be_dot_re;
    assign dots1_addr   = bank_sel ? dot_addr  : be_dot_addr;
    assign dots1_wdata  = bank_sel ? dot_wdata : be_dot_wdata;

    assign be_dot_rdata = bank_sel ? dots0_rdata : dots1_rdata;

    // ------------------------------------------------------------------------
    // Grid fitter
    // ------------------------------------------------------------------------

    grid_fit #(
        .LANES (LANES)
    ) u_gfit (
        .clk          (gf_clk),
        .rst_n        (core_rst_n),
        .be_start     (be_start),
        .dot_count    (be_dot_count),
        .be_dot_re    (be_dot_re),
        .be_dot_we    (be_dot_we),
        .be_dot_addr  (be_dot_addr),
        .be_dot_wdata (be_dot_wdata),
        .be_dot_rdata (be_dot_rdata),
        .map_valid    (map_valid),
        .map_u        (map_u),
        .map_v        (map_v),
        .map_done     (map_done),
        .fit_ok       (fit_ok),
        .gf_busy      (gf_busy)
    );

    // ------------------------------------------------------------------------
    // Symbol reader and sequence decoder
    // ------------------------------------------------------------------------

    logic        xtab_men;
    logic        xtab_wen;
    logic        xtab_ren;
    logic [8:0]  xtab_addr;
    logic [15:0] xtab_wdata;
    logic [15:0] xtab_rdata;
    logic        ytab_men;
    logic        ytab_wen;
    logic        ytab_ren;
    logic [8:0]  ytab_addr;
    logic [15:0] ytab_wdata;
    logic [15:0] ytab_rdata;

    sym_read u_sym (
        .clk        (dec_clk),
        .rst_n      (core_rst_n),
        .map_valid  (map_valid),
        .map_u      (map_u),
        .map_v      (map_v),
        .map_done   (map_done),
        .fit_ok     (fit_ok),
        .sym_matrix (sym_matrix),
        .sym_ready  (sym_ready),
        .sym_ok     (sym_ok)
    );

    seq_dec u_seqd (
        .clk            (dec_clk),
        .rst_n          (core_rst_n),
        .sym_matrix     (sym_matrix),
        .sym_ready      (sym_ready),
        .sym_ok         (sym_ok),
        .frame_overflow (be_overflow),
        .xcoef          (xcoef),
        .ycoef          (ycoef),
        .rebuild_cmd    (rebuild_cmd),
        .bist_active    (bist_busy),
        .bist_done      (bist_done),
        .tab_busy       (tab_busy),
        .res_valid      (res_valid),
        .res_x          (res_x),
        .res_y          (res_y),
        .res_status     (res_status),
        .sd_busy        (sd_busy),
        .xtab_men       (xtab_men),
        .xtab_wen       (xtab_wen),
        .xtab_ren       (xtab_ren),
        .xtab_addr      (xtab_addr),
        .xtab_wdata     (xtab_wdata),
        .xtab_rdata     (xtab_rdata),
        .ytab_men       (ytab_men),
        .ytab_wen       (ytab_wen),
        .ytab_ren       (ytab_ren),
        .ytab_addr      (ytab_addr),
        .ytab_wdata     (ytab_wdata),
        .ytab_rdata     (ytab_rdata)
    );

    // ------------------------------------------------------------------------
    // Memory BIST controller
    // ------------------------------------------------------------------------

    logic        mbist_block;
    logic        mbist_en;
    logic        op_valid;
    logic        op_write;
    logic        op_port;
    logic [8:0]  op_addr;
    logic        op_data;

    mbist_ctrl u_mbist (
        .clk        (bist_clk),
        .rst_n      (core_rst_n),
        .start      (bist_start),
        .busy       (bist_busy),
        .done       (bist_done),
        .func_block (mbist_block),
        .bist_en    (mbist_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_port    (op_port),
        .op_addr    (op_addr),
        .op_data    (op_data)
    );

    // ------------------------------------------------------------------------
    // Memories and their collars
    // ------------------------------------------------------------------------

    // Raw lines
    logic        raw_allow;
    logic        raw_bist_en;
    logic        raw_a_bist_men;
    logic        raw_a_bist_wen;
    logic        raw_a_bist_ren;
    logic        raw_b_bist_men;
    logic        raw_b_bist_wen;
    logic        raw_b_bist_ren;
    logic [7:0]  raw_bist_addr;
    logic [31:0] raw_bist_wdata;

    mbist_collar #(
        .WIDTH     (32),
        .ADDR_BITS (8),
        .TWO_PORT  (1'b1)
    ) u_raw_collar (
        .clk        (bist_clk),
        .rst_n      (core_rst_n),
        .clear      (bist_start),
        .func_block (mbist_block),
        .bist_en_in (mbist_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_port    (op_port),
        .op_addr    (op_addr),
        .op_data    (op_data),
        .func_allow (raw_allow),
        .bist_en    (raw_bist_en),
        .a_bist_men (raw_a_bist_men),
        .a_bist_wen (raw_a_bist_wen),
        .a_bist_ren (raw_a_bist_ren),
        .b_bist_men (raw_b_bist_men),
        .b_bist_wen (raw_b_bist_wen),
        .b_bist_ren (raw_b_bist_ren),
        .bist_addr  (raw_bist_addr),
        .bist_wdata (raw_bist_wdata),
        .a_rdata    (raw_a_rdata),
        .b_rdata    (raw_b_rdata),
        .fail       (bist_fail[SRAM_RAW])
    );

    sram_2p_256x32 u_raw_ram (
        .clk          (clk),
        .a_men        (raw_a_men),
        .a_wen        (raw_a_wen),
        .a_ren        (1'b0),
        .a_addr       (raw_a_addr),
        .a_wdata      (raw_a_wdata),
        .a_rdata      (raw_a_rdata),
        .b_men        (raw_b_men),
        .b_wen        (1'b0),
        .b_ren        (raw_b_ren),
        .b_addr       (raw_b_addr),
        .b_wdata      (32'd0),
        .b_rdata      (raw_b_rdata),
        .func_allow   (raw_allow),
        .bist_en      (raw_bist_en),
        .a_bist_men   (raw_a_bist_men),
        .a_bist_wen   (raw_a_bist_wen),
        .a_bist_ren   (raw_a_bist_ren),
        .a_bist_addr  (raw_bist_addr),
        .a_bist_wdata (raw_bist_wdata),
        .b_bist_men   (raw_b_bist_men),
        .b_bist_wen   (raw_b_bist_wen),
        .b_bist_ren   (raw_b_bist_ren),
        .b_bist_addr  (raw_bist_addr),
        .b_bist_wdata (raw_bist_wdata)
    );

    // Filtered lines
    logic        bkg_allow;
    logic        bkg_bist_en;
    logic        bkg_a_bist_men;
    logic        bkg_a_bist_wen;
    logic        bkg_a_bist_ren;
    logic        bkg_b_bist_men;
    logic        bkg_b_bist_wen;
    logic        bkg_b_bist_ren;
    logic [7:0]  bkg_bist_addr;
    logic [31:0] bkg_bist_wdata;

    mbist_collar #(
        .WIDTH     (32),
        .ADDR_BITS (8),
        .TWO_PORT  (1'b1)
    ) u_bkg_collar (
        .clk        (bist_clk),
        .rst_n      (core_rst_n),
        .clear      (bist_start),
        .func_block (mbist_block),
        .bist_en_in (mbist_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_port    (op_port),
        .op_addr    (op_addr),
        .op_data    (op_data),
        .func_allow (bkg_allow),
        .bist_en    (bkg_bist_en),
        .a_bist_men (bkg_a_bist_men),
        .a_bist_wen (bkg_a_bist_wen),
        .a_bist_ren (bkg_a_bist_ren),
        .b_bist_men (bkg_b_bist_men),
        .b_bist_wen (bkg_b_bist_wen),
        .b_bist_ren (bkg_b_bist_ren),
        .bist_addr  (bkg_bist_addr),
        .bist_wdata (bkg_bist_wdata),
        .a_rdata    (bkg_a_rdata),
        .b_rdata    (bkg_b_rdata),
        .fail       (bist_fail[SRAM_BKG])
    );

    sram_2p_256x32 u_bkg_ram (
        .clk          (clk),
        .a_men        (bkg_a_men),
        .a_wen        (bkg_a_wen),
        .a_ren        (1'b0),
        .a_addr       (bkg_a_addr),
        .a_wdata      (bkg_a_wdata),
        .a_rdata      (bkg_a_rdata),
        .b_men        (bkg_b_men),
        .b_wen        (1'b0),
        .b_ren        (bkg_b_ren),
        .b_addr       (bkg_b_addr),
        .b_wdata      (32'd0),
        .b_rdata      (bkg_b_rdata),
        .func_allow   (bkg_allow),
        .bist_en      (bkg_bist_en),
        .a_bist_men   (bkg_a_bist_men),
        .a_bist_wen   (bkg_a_bist_wen),
        .a_bist_ren   (bkg_a_bist_ren),
        .a_bist_addr  (bkg_bist_addr),
        .a_bist_wdata (bkg_bist_wdata),
        .b_bist_men   (bkg_b_bist_men),
        .b_bist_wen   (bkg_b_bist_wen),
        .b_bist_ren   (bkg_b_bist_ren),
        .b_bist_addr  (bkg_bist_addr),
        .b_bist_wdata (bkg_bist_wdata)
    );

    // Label accumulator
    logic        acc_allow;
    logic        acc_bist_en;
    logic        acc_a_bist_men;
    logic        acc_a_bist_wen;
    logic        acc_a_bist_ren;
    logic [7:0]  acc_bist_addr;
    logic [63:0] acc_bist_wdata;

    mbist_collar #(
        .WIDTH     (64),
        .ADDR_BITS (8),
        .TWO_PORT  (1'b0)
    ) u_acc_collar (
        .clk        (bist_clk),
        .rst_n      (core_rst_n),
        .clear      (bist_start),
        .func_block (mbist_block),
        .bist_en_in (mbist_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_port    (op_port),
        .op_addr    (op_addr),
        .op_data    (op_data),
        .func_allow (acc_allow),
        .bist_en    (acc_bist_en),
        .a_bist_men (acc_a_bist_men),
        .a_bist_wen (acc_a_bist_wen),
        .a_bist_ren (acc_a_bist_ren),
        .b_bist_men (),
        .b_bist_wen (),
        .b_bist_ren (),
        .bist_addr  (acc_bist_addr),
        .bist_wdata (acc_bist_wdata),
        .a_rdata    (acc_rdata),
        .b_rdata    (acc_rdata),
        .fail       (bist_fail[SRAM_ACC])
    );

    sram_1p_256x64 u_acc_ram (
        .clk        (clk),
        .men        (acc_men),
        .wen        (acc_wen),
        .ren        (acc_ren),
        .addr       (acc_addr),
        .wdata      (acc_wdata),
        .rdata      (acc_rdata),
        .func_allow (acc_allow),
        .bist_en    (acc_bist_en),
        .bist_men   (acc_a_bist_men),
        .bist_wen   (acc_a_bist_wen),
        .bist_ren   (acc_a_bist_ren),
        .bist_addr  (acc_bist_addr),
        .bist_wdata (acc_bist_wdata)
    );

    // Dot list bank 0
    logic        dots0_allow;
    logic        dots0_bist_en;
    logic        dots0_a_bist_men;
    logic        dots0_a_bist_wen;
    logic        dots0_a_bist_ren;
    logic [7:0]  dots0_bist_addr;
    logic [47:0] dots0_bist_wdata;

    mbist_collar #(
        .WIDTH     (48),
        .ADDR_BITS (8),
        .TWO_PORT  (1'b0)
    ) u_dots0_collar (
        .clk        (bist_clk),
        .rst_n      (core_rst_n),
        .clear      (bist_start),
        .func_block (mbist_block),
        .bist_en_in (mbist_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_port    (op_port),
        .op_addr    (op_addr),
        .op_data    (op_data),
        .func_allow (dots0_allow),
        .bist_en    (dots0_bist_en),
        .a_bist_men (dots0_a_bist_men),
        .a_bist_wen (dots0_a_bist_wen),
        .a_bist_ren (dots0_a_bist_ren),
        .b_bist_men (),
        .b_bist_wen (),
        .b_bist_ren (),
        .bist_addr  (dots0_bist_addr),
        .bist_wdata (dots0_bist_wdata),
        .a_rdata    (dots0_rdata),
        .b_rdata    (dots0_rdata),
        .fail       (bist_fail[SRAM_DOTS0])
    );

    sram_1p_256x48 u_dots_ram0 (
        .clk        (clk),
        .men        (dots0_men),
        .wen        (dots0_wen),
        .ren        (dots0_ren),
        .addr       (dots0_addr),
        .wdata      (dots0_wdata),
        .rdata      (dots0_rdata),
        .func_allow (dots0_allow),
        .bist_en    (dots0_bist_en),
        .bist_men   (dots0_a_bist_men),
        .bist_wen   (dots0_a_bist_wen),
        .bist_ren   (dots0_a_bist_ren),
        .bist_addr  (dots0_bist_addr),
        .bist_wdata (dots0_bist_wdata)
    );

    // Dot list bank 1
    logic        dots1_allow;
    logic        dots1_bist_en;
    logic        dots1_a_bist_men;
    logic        dots1_a_bist_wen;
    logic        dots1_a_bist_ren;
    logic [7:0]  dots1_bist_addr;
    logic [47:0] dots1_bist_wdata;

    mbist_collar #(
        .WIDTH     (48),
        .ADDR_BITS (8),
        .TWO_PORT  (1'b0)
    ) u_dots1_collar (
        .clk        (bist_clk),
        .rst_n      (core_rst_n),
        .clear      (bist_start),
        .func_block (mbist_block),
        .bist_en_in (mbist_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_port    (op_port),
        .op_addr    (op_addr),
        .op_data    (op_data),
        .func_allow (dots1_allow),
        .bist_en    (dots1_bist_en),
        .a_bist_men (dots1_a_bist_men),
        .a_bist_wen (dots1_a_bist_wen),
        .a_bist_ren (dots1_a_bist_ren),
        .b_bist_men (),
        .b_bist_wen (),
        .b_bist_ren (),
        .bist_addr  (dots1_bist_addr),
        .bist_wdata (dots1_bist_wdata),
        .a_rdata    (dots1_rdata),
        .b_rdata    (dots1_rdata),
        .fail       (bist_fail[SRAM_DOTS1])
    );

    sram_1p_256x48 u_dots_ram1 (
        .clk        (clk),
        .men        (dots1_men),
        .wen        (dots1_wen),
        .ren        (dots1_ren),
        .addr       (dots1_addr),
        .wdata      (dots1_wdata),
        .rdata      (dots1_rdata),
        .func_allow (dots1_allow),
        .bist_en    (dots1_bist_en),
        .bist_men   (dots1_a_bist_men),
        .bist_wen   (dots1_a_bist_wen),
        .bist_ren   (dots1_a_bist_ren),
        .bist_addr  (dots1_bist_addr),
        .bist_wdata (dots1_bist_wdata)
    );

    // Column position table
    logic        xtab_allow;
    logic        xtab_bist_en;
    logic        xtab_a_bist_men;
    logic        xtab_a_bist_wen;
    logic        xtab_a_bist_ren;
    logic [8:0]  xtab_bist_addr;
    logic [15:0] xtab_bist_wdata;

    mbist_collar #(
        .WIDTH     (16),
        .ADDR_BITS (9),
        .TWO_PORT  (1'b0)
    ) u_xtab_collar (
        .clk        (bist_clk),
        .rst_n      (core_rst_n),
        .clear      (bist_start),
        .func_block (mbist_block),
        .bist_en_in (mbist_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_port    (op_port),
        .op_addr    (op_addr),
        .op_data    (op_data),
        .func_allow (xtab_allow),
        .bist_en    (xtab_bist_en),
        .a_bist_men (xtab_a_bist_men),
        .a_bist_wen (xtab_a_bist_wen),
        .a_bist_ren (xtab_a_bist_ren),
        .b_bist_men (),
        .b_bist_wen (),
        .b_bist_ren (),
        .bist_addr  (xtab_bist_addr),
        .bist_wdata (xtab_bist_wdata),
        .a_rdata    (xtab_rdata),
        .b_rdata    (xtab_rdata),
        .fail       (bist_fail[SRAM_XTAB])
    );

    sram_1p_512x16 u_xtab_ram (
        .clk        (clk),
        .men        (xtab_men),
        .wen        (xtab_wen),
        .ren        (xtab_ren),
        .addr       (xtab_addr),
        .wdata      (xtab_wdata),
        .rdata      (xtab_rdata),
        .func_allow (xtab_allow),
        .bist_en    (xtab_bist_en),
        .bist_men   (xtab_a_bist_men),
        .bist_wen   (xtab_a_bist_wen),
        .bist_ren   (xtab_a_bist_ren),
        .bist_addr  (xtab_bist_addr),
        .bist_wdata (xtab_bist_wdata)
    );

    // Row position table
    logic        ytab_allow;
    logic        ytab_bist_en;
    logic        ytab_a_bist_men;
    logic        ytab_a_bist_wen;
    logic        ytab_a_bist_ren;
    logic [8:0]  ytab_bist_addr;
    logic [15:0] ytab_bist_wdata;

    mbist_collar #(
        .WIDTH     (16),
        .ADDR_BITS (9),
        .TWO_PORT  (1'b0)
    ) u_ytab_collar (
        .clk        (bist_clk),
        .rst_n      (core_rst_n),
        .clear      (bist_start),
        .func_block (mbist_block),
        .bist_en_in (mbist_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_port    (op_port),
        .op_addr    (op_addr),
        .op_data    (op_data),
        .func_allow (ytab_allow),
        .bist_en    (ytab_bist_en),
        .a_bist_men (ytab_a_bist_men),
        .a_bist_wen (ytab_a_bist_wen),
        .a_bist_ren (ytab_a_bist_ren),
        .b_bist_men (),
        .b_bist_wen (),
        .b_bist_ren (),
        .bist_addr  (ytab_bist_addr),
        .bist_wdata (ytab_bist_wdata),
        .a_rdata    (ytab_rdata),
        .b_rdata    (ytab_rdata),
        .fail       (bist_fail[SRAM_YTAB])
    );

    sram_1p_512x16 u_ytab_ram (
        .clk        (clk),
        .men        (ytab_men),
        .wen        (ytab_wen),
        .ren        (ytab_ren),
        .addr       (ytab_addr),
        .wdata      (ytab_wdata),
        .rdata      (ytab_rdata),
        .func_allow (ytab_allow),
        .bist_en    (ytab_bist_en),
        .bist_men   (ytab_a_bist_men),
        .bist_wen   (ytab_a_bist_wen),
        .bist_ren   (ytab_a_bist_ren),
        .bist_addr  (ytab_bist_addr),
        .bist_wdata (ytab_bist_wdata)
    );

endmodule
