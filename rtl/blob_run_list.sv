// ============================================================================
// blob_run_list.sv: run labels of the line above and this line
// ============================================================================

module blob_run_list (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       pop,
    input  logic       push,
    input  logic [7:0] push_label,
    input  logic       relabel,
    input  logic [7:0] match_label,
    input  logic [7:0] new_label,
    output logic [7:0] head_label,
    output logic [7:0] next_label,
    output logic       held
);

    // A line holds at most 64 runs, and the list holds the runs of the line
    // above that a later pixel can still touch plus the runs of this line
    // that have ended: 65 at most, reached at odd columns.
    localparam int DEPTH = 65;

    logic [7:0]       labels [DEPTH];
    logic [DEPTH-1:0] valid;
    logic [DEPTH-1:0] match;
    logic [DEPTH-1:0] head_select;
    logic [DEPTH-1:0] next_select;
    logic [DEPTH-1:0] write_select;
    logic [7:0]       write_label;
    logic [6:0]       head;
    logic [6:0]       tail;
    logic [6:0]       next;
    logic [6:0]       tail_next;

    assign next      = (head == 7'(DEPTH - 1)) ? 7'd0 : head + 7'd1;
    assign tail_next = (tail == 7'(DEPTH - 1)) ? 7'd0 : tail + 7'd1;

    // ------------------------------------------------------------------------
    // Label comparators
    // ------------------------------------------------------------------------

    // One set of comparators serves the relabel of a merge and, in another
    // cycle, the search for further copies of the head's label.
    always_comb begin
        head_label = 8'd0;
        next_label = 8'd0;
        for (int index = 0; index < DEPTH; index++) begin
            head_select[index] = (head == 7'(index));
            next_select[index] = (next == 7'(index));
            head_label         = head_label | (head_select[index] ? labels[index] : 8'd0);
            next_label         = next_label | (next_select[index] ? labels[index] : 8'd0);
        end
    end

    always_comb begin
        for (int index = 0; index < DEPTH; index++) begin
            match[index] = valid[index] & (labels[index] == match_label);
        end
    end

    assign held = |(match & ~head_select);

    // A relabel and an append never fall on one edge, so they share the
    // write data.
    always_comb begin
        for (int index = 0; index < DEPTH; index++) begin
            write_select[index] = (push & (tail == 7'(index))) | (relabel & match[index]);
        end
    end

    assign write_label = push ? push_label : new_label;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head  <= 7'd0;
            tail  <= 7'd0;
            valid <= '0;
            for (int index = 0; index < DEPTH; index++) begin
                labels[index] <= 8'd0;
            end
        end else begin
            if (pop) begin
                valid[head] <= 1'b0;
                head        <= next;
            end
            if (push) begin
                valid[tail] <= 1'b1;
                tail        <= tail_next;
            end
            for (int index = 0; index < DEPTH; index++) begin
                if (write_select[index]) begin
                    labels[index] <= write_label;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        list_never_full : assert (rst_n !== 1'b1 || !push || !valid[tail] || (pop && head == tail));
        list_pop_holds_entry : assert (rst_n !== 1'b1 || !pop || valid[head]);
        list_relabel_alone : assert (rst_n !== 1'b1 || !(relabel && (push || pop)));
    end

endmodule
