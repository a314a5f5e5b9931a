// ============================================================================
// spi_slave.sv: SPI mode 0 slave and its handshake into the core
// ============================================================================

module spi_slave (
    input  logic        spi_clk,
    input  logic        spi_rst_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    input  logic        clk,
    input  logic        rst_n,
    output logic        reg_req,
    output logic        reg_write,
    output logic        reg_first,
    output logic [15:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_rvalid,
    input  logic [31:0] reg_rdata
);

    typedef enum logic [2:0] {
        FIELD_COMMAND,
        FIELD_ADDRESS,
        FIELD_TURNAROUND,
        FIELD_READ,
        FIELD_WRITE,
        FIELD_IGNORE
    } field_t;

    // ------------------------------------------------------------------------
    // Bit framing, spi_sck domain
    // ------------------------------------------------------------------------

    field_t      field;
    logic [4:0]  bit_count;
    logic [30:0] shift_in;
    logic [15:0] word_addr;
    logic [30:0] shift_out;
    logic [31:0] rsp_data;

    logic        read_cmd;
    logic [31:0] word_in;
    logic [15:0] next_addr;
    logic        field_end;
    logic        issue_read;
    logic        issue_write;

    assign word_in   = {shift_in, spi_mosi};
    assign next_addr = word_addr + 16'd1;

    always_comb begin
        case (field)
            FIELD_COMMAND:    field_end = (bit_count == 5'd7);
            FIELD_ADDRESS:    field_end = (bit_count == 5'd15);
            FIELD_TURNAROUND: field_end = (bit_count == 5'd7);
            default:          field_end = (bit_count == 5'd31);
        endcase
    end

    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            field     <= FIELD_COMMAND;
            bit_count <= 5'd0;
            shift_in  <= 31'd0;
            read_cmd  <= 1'b0;
            word_addr <= 16'd0;
        end else begin
            shift_in  <= word_in[30:0];
            bit_count <= field_end ? 5'd0 : bit_count + 5'd1;

            if (field_end) begin
                case (field)
                    FIELD_COMMAND: begin
                        read_cmd <= word_in[7];
                        field    <= (word_in[6:0] == 7'd0) ? FIELD_ADDRESS : FIELD_IGNORE;
                    end
                    FIELD_ADDRESS: begin
                        word_addr <= word_in[15:0];
                        field     <= read_cmd ? FIELD_TURNAROUND : FIELD_WRITE;
                    end
                    FIELD_TURNAROUND: begin
                        word_addr <= next_addr;
                        field     <= FIELD_READ;
                    end
                    FIELD_READ: begin
                        word_addr <= next_addr;
                    end
                    FIELD_WRITE: begin
                        word_addr <= next_addr;
                    end
                    default: begin
                        field <= FIELD_IGNORE;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data out
    // ------------------------------------------------------------------------

    // Each bit is launched on the rising edge on which the master samples
    // the bit before it, so it is held for a full SCK period. A word is taken
    // from the core on the last edge of the turnaround byte or of the word
    // before, at least 800 ns after its request.
    logic load_word;

    assign load_word = field_end && (field == FIELD_TURNAROUND || field == FIELD_READ);

    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            spi_miso  <= 1'b0;
            shift_out <= 31'd0;
        end else if (load_word) begin
            spi_miso  <= rsp_data[31];
            shift_out <= rsp_data[30:0];
        end else if (field == FIELD_READ) begin
            spi_miso  <= shift_out[30];
            shift_out <= {shift_out[29:0], 1'b0};
        end else begin
            spi_miso  <= 1'b0;
            shift_out <= 31'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Requests to the core
    // ------------------------------------------------------------------------

    // These registers reset with the core, not with spi_cs_n, so they stay
    // stable after a transfer ends until the core has taken the request.
    logic        req_toggle;
    logic        req_write;
    logic        req_first;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;

    assign issue_read  = field_end && read_cmd && (field == FIELD_ADDRESS || field == FIELD_TURNAROUND || field == FIELD_READ);
    assign issue_write = field_end && (field == FIELD_WRITE);

    always_ff @(posedge spi_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_toggle <= 1'b0;
            req_write  <= 1'b0;
            req_first  <= 1'b0;
            req_addr   <= 16'd0;
            req_wdata  <= 32'd0;
        end else if (issue_read || issue_write) begin
            req_toggle <= ~req_toggle;
            req_write  <= issue_write;
            req_first  <= (field == FIELD_ADDRESS);
            if (field == FIELD_ADDRESS) begin
                req_addr <= word_in[15:0];
            end else if (issue_write) begin
                req_addr <= word_addr;
            end else begin
                req_addr <= next_addr;
            end
            if (issue_write) begin
                req_wdata <= word_in;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request capture, clk domain
    // ------------------------------------------------------------------------

    logic req_sync;
    logic req_seen;

    sync_2ff u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_toggle),
        .q     (req_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen  <= 1'b0;
            reg_req   <= 1'b0;
            reg_write <= 1'b0;
            reg_first <= 1'b0;
            reg_addr  <= 16'd0;
            reg_wdata <= 32'd0;
        end else begin
            req_seen <= req_sync;
            reg_req  <= req_sync ^ req_seen;
            if (req_sync ^ req_seen) begin
                reg_write <= req_write;
                reg_first <= req_first;
                reg_addr  <= req_addr;
                reg_wdata <= req_wdata;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_data <= 32'd0;
        end else if (reg_rvalid) begin
            rsp_data <= reg_rdata;
        end
    end

endmodule
