// Ring monitor of one histogram. After a swap it reads the 256 bins of the frozen bank in order and sums the bins
// below ring_bins (total) and the even ones among them (on). The threshold product ring_thr x total is then built by
// shift and add over eight cycles, and the bank is settled when total > 0 and 256 on >= ring_thr x total. A frozen
// bank counts one window of at most 2^16 symbols into cleared bins, so 17 bits hold every bin and both sums.
module ring_monitor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic        bist_hold,
    input  logic [7:0]  ring_bins,
    input  logic [7:0]  ring_thr,

    output logic        rd_req,
    output logic [7:0]  rd_addr,
    output logic        rd_last,
    input  logic        rd_grant,
    input  logic        rd_valid,
    input  logic [16:0] rd_data,

    output logic        done,
    output logic        settled
);

    typedef enum logic [2:0] {
        IDLE,
        READ,
        DRAIN,
        MULTIPLY,
        COMPARE
    } monitor_state_t;

    monitor_state_t state;
    logic [8:0]  bin_limit;
    logic [7:0]  threshold;
    logic [7:0]  return_index;
    logic        return_last;
    logic        in_range;
    logic [16:0] on_sum;
    logic [16:0] total_sum;
    logic [24:0] product;
    logic [2:0]  step;
    logic        setup_clk;

    // pass settings
    // every gate is open during reset, so that each gated flop sees a clock edge while its reset is low
    clock_gate u_gate_setup (
        .clk     (clk),
        .enable  (start || !rst_n),
        .scan_en (scan_en),
        .gclk    (setup_clk)
    );

    always_ff @(posedge setup_clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_limit <= '0;
            threshold <= '0;
        end else begin
            bin_limit <= (ring_bins == 8'd0) ? 9'd256 : {1'b0, ring_bins};
            threshold <= ring_thr;
        end
    end

    // sequencing
    assign rd_req = (state == READ);
    assign rd_last = (rd_addr == 8'hFF);
    assign return_last = (return_index == 8'hFF);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            rd_addr <= '0;
            return_index <= '0;
            step <= '0;
        end else if (bist_hold) begin
            state <= IDLE;
            rd_addr <= '0;
            return_index <= '0;
            step <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= READ;
                    end
                end
                READ: begin
                    if (rd_grant) begin
                        rd_addr <= rd_addr + 8'd1;
                        if (rd_last) begin
                            state <= DRAIN;
                        end
                    end
                end
                DRAIN: begin
                    if (rd_valid && return_last) begin
                        state <= MULTIPLY;
                    end
                end
                MULTIPLY: begin
                    step <= step + 3'd1;
                    if (step == 3'd7) begin
                        state <= COMPARE;
                    end
                end
                COMPARE: begin
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
            if (rd_valid) begin
                return_index <= return_index + 8'd1;
            end
        end
    end

    // bin sums
    logic sum_clk;

    assign in_range = ({1'b0, return_index} < bin_limit);

    clock_gate u_gate_sum (
        .clk     (clk),
        .enable  (start || (rd_valid && in_range) || !rst_n),
        .scan_en (scan_en),
        .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            on_sum <= '0;
            total_sum <= '0;
        end else if (start) begin
            on_sum <= '0;
            total_sum <= '0;
        end else begin
            total_sum <= total_sum + rd_data;
            if (!return_index[0]) begin
                on_sum <= on_sum + rd_data;
            end
        end
    end

    // threshold product, most significant bit of ring_thr first
    logic product_clk;

    clock_gate u_gate_product (
        .clk     (clk),
        .enable  (start || (state == MULTIPLY) || !rst_n),
        .scan_en (scan_en),
        .gclk    (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else if (start) begin
            product <= '0;
        end else if (threshold[3'd7 - step]) begin
            product <= {product[23:0], 1'b0} + {8'd0, total_sum};
        end else begin
            product <= {product[23:0], 1'b0};
        end
    end

    // verdict
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            settled <= 1'b0;
        end else if (bist_hold) begin
            done <= 1'b0;
            settled <= 1'b0;
        end else begin
            done <= (state == COMPARE);
            if (state == COMPARE) begin
                settled <= (total_sum != '0) && ({on_sum, 8'd0} >= product);
            end
        end
    end

endmodule
