// Radius histogram over a ping-pong pair of SRAM banks. Each counted symbol is binned in a short pipeline and
// added to its bin in the active bank by a read, capture, saturating add and write. The other bank is frozen: after
// a swap its ring monitor reads it, then a clear pass writes it to zero, unless pause holds it for software.
// Register reads of the frozen bank go ahead of the monitor and the clear, one cycle each.
module histogram #(
    parameter bit SCALED = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sym_valid,
    input  logic [27:0] radius_sq,
    input  logic [11:0] gain,
    input  logic        sym_count,
    input  logic        sym_swap,
    input  logic        hold_clear,
    input  logic        bist_hold,

    output logic        ready,
    output logic        clear_busy,
    output logic        frozen,

    output logic        mon_start,
    input  logic        mon_rd_req,
    input  logic [7:0]  mon_rd_addr,
    input  logic        mon_rd_last,
    output logic        mon_rd_grant,
    output logic        mon_rd_valid,
    output logic [16:0] mon_rd_data,

    input  logic        hist_rd_req,
    input  logic [7:0]  hist_rd_addr,
    output logic        hist_rd_ack,
    output logic [31:0] hist_rd_data,

    output logic        bank0_men,
    output logic        bank0_wen,
    output logic        bank0_ren,
    output logic [7:0]  bank0_addr,
    output logic [31:0] bank0_din,
    input  logic [31:0] bank0_rdata,

    output logic        bank1_men,
    output logic        bank1_wen,
    output logic        bank1_ren,
    output logic [7:0]  bank1_addr,
    output logic [31:0] bank1_din,
    input  logic [31:0] bank1_rdata
);

    typedef enum logic [2:0] {
        CLEAR_BOTH,
        CLEAN,
        MONITOR,
        HELD,
        CLEAR,
        BIST
    } pass_state_t;

    // input register
    logic        valid0;
    logic        count0;
    logic        swap0;
    logic [27:0] radius0;
    logic        input_clk;

    // every gate is open during reset, so that each gated flop sees a clock edge while its reset is low
    clock_gate u_gate_input (
        .clk     (clk),
        .enable  (sym_valid || !rst_n),
        .scan_en (scan_en),
        .gclk    (input_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid0 <= 1'b0;
        end else begin
            valid0 <= sym_valid && !bist_hold;
        end
    end

    always_ff @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            count0 <= 1'b0;
            swap0 <= 1'b0;
            radius0 <= '0;
        end else begin
            count0 <= sym_count;
            swap0 <= sym_swap;
            radius0 <= radius_sq;
        end
    end

    // binning
    logic       valid2;
    logic       count2;
    logic       swap2;
    logic [7:0] bin2;

    if (SCALED) begin : g_scaled
        // the gain product is built serially, two gain bits a cycle from the top, starting in the cycle after the
        // input register loads; the sixth step uses the input register in the last cycle before the next symbol
        // can load it, because symbols are at least six cycles apart
        logic [11:0] gain_shift;
        logic [2:0]  step;
        logic        busy;
        logic        last_step;
        logic [39:0] product_base;
        logic [39:0] product;
        logic        gain_clk;
        logic        product_clk;
        logic        result_clk;

        assign last_step = busy && (step == 3'd5);
        assign product_base = valid0 ? 40'd0 : {product[37:0], 2'b00};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                step <= '0;
                busy <= 1'b0;
                valid2 <= 1'b0;
            end else if (bist_hold) begin
                step <= '0;
                busy <= 1'b0;
                valid2 <= 1'b0;
            end else begin
                valid2 <= last_step;
                if (valid0) begin
                    busy <= 1'b1;
                    step <= 3'd1;
                end else if (last_step) begin
                    busy <= 1'b0;
                end else if (busy) begin
                    step <= step + 3'd1;
                end
            end
        end

        clock_gate u_gate_gain (
            .clk     (clk),
            .enable  (sym_valid || valid0 || busy || !rst_n),
            .scan_en (scan_en),
            .gclk    (gain_clk)
        );

        always_ff @(posedge gain_clk or negedge rst_n) begin
            if (!rst_n) begin
                gain_shift <= '0;
            end else if (sym_valid) begin
                gain_shift <= gain;
            end else begin
                gain_shift <= {gain_shift[9:0], 2'b00};
            end
        end

        clock_gate u_gate_product (
            .clk     (clk),
            .enable  (valid0 || busy || !rst_n),
            .scan_en (scan_en),
            .gclk    (product_clk)
        );

        always_ff @(posedge product_clk or negedge rst_n) begin
            if (!rst_n) begin
                product <= '0;
            end else begin
                product <= product_base
                           + (gain_shift[11] ? {11'd0, radius0, 1'b0} : 40'd0)
                           + (gain_shift[10] ? {12'd0, radius0} : 40'd0);
            end
        end

        clock_gate u_gate_result (
            .clk     (clk),
            .enable  (last_step || !rst_n),
            .scan_en (scan_en),
            .gclk    (result_clk)
        );

        always_ff @(posedge result_clk or negedge rst_n) begin
            if (!rst_n) begin
                count2 <= 1'b0;
                swap2 <= 1'b0;
            end else begin
                count2 <= count0;
                swap2 <= swap0;
            end
        end

        always_comb begin
            if (product[39:28] != '0) begin
                bin2 = 8'hFF;
            end else begin
                bin2 = product[27:20];
            end
        end
    end else begin : g_plain
        logic valid1;
        logic stage_clk;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid1 <= 1'b0;
                valid2 <= 1'b0;
            end else begin
                valid1 <= valid0 && !bist_hold;
                valid2 <= valid1 && !bist_hold;
            end
        end

        clock_gate u_gate_stage (
            .clk     (clk),
            .enable  (valid1 || !rst_n),
            .scan_en (scan_en),
            .gclk    (stage_clk)
        );

        always_ff @(posedge stage_clk or negedge rst_n) begin
            if (!rst_n) begin
                count2 <= 1'b0;
                swap2 <= 1'b0;
                bin2 <= '0;
            end else begin
                count2 <= count0;
                swap2 <= swap0;
                if (radius0[27:20] != '0) begin
                    bin2 <= 8'hFF;
                end else begin
                    bin2 <= radius0[19:12];
                end
            end
        end
    end

    // active bank and swap
    logic active;
    logic swap_now;
    logic update_bank;

    assign swap_now = valid2 && swap2 && !bist_hold;
    assign update_bank = swap_now ? !active : active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (swap_now) begin
            active <= !active;
        end
    end

    // updater: read, wait for the collar, capture, add, write
    logic       update_read;
    logic [5:1] update_stage;
    logic       update_write;
    logic       update_target;
    logic [7:0] update_bin;
    logic [31:0] update_data;
    logic        update_full;
    logic [31:0] update_sum;
    logic       update_clk;

    assign update_read = valid2 && count2 && !bist_hold;
    assign update_write = update_stage[5] && !bist_hold;

    clock_gate u_gate_update (
        .clk     (clk),
        .enable  (update_read || !rst_n),
        .scan_en (scan_en),
        .gclk    (update_clk)
    );

    always_ff @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_bin <= '0;
            update_target <= 1'b0;
        end else begin
            update_bin <= bin2;
            update_target <= update_bank;
        end
    end

    // read data arrives three edges after the request register loads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_stage <= '0;
        end else if (bist_hold) begin
            update_stage <= '0;
        end else begin
            update_stage <= {update_stage[4:1], update_read};
        end
    end

    logic capture_clk;

    clock_gate u_gate_capture (
        .clk     (clk),
        .enable  (update_stage[4] || !rst_n),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    // the saturation test is made at the capture, so the add stage only ORs a flop into its result
    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_data <= '0;
            update_full <= 1'b0;
        end else begin
            update_data <= update_target ? bank1_rdata : bank0_rdata;
            update_full <= &(update_target ? bank1_rdata : bank0_rdata);
        end
    end

    assign update_sum = (update_data + 32'd1) | {32{update_full}};

    // frozen bank pass
    pass_state_t pass_state;
    logic [7:0]  pass_addr;
    logic        pass_last;
    logic        frozen_bank;
    logic        frozen_free;
    logic        reg_pending;
    logic        reg_issue;
    logic        mon_issue;
    logic        clear_issue;
    logic        clear_both;

    assign frozen_bank = !active;
    assign frozen_free = !bist_hold && !swap_now;
    assign reg_issue = hist_rd_req && !reg_pending && frozen_free;
    assign mon_issue = (pass_state == MONITOR) && mon_rd_req && !reg_issue && frozen_free;
    assign clear_issue = ((pass_state == CLEAR) || (pass_state == CLEAR_BOTH)) && !reg_issue && frozen_free;
    assign clear_both = (pass_state == CLEAR_BOTH);
    assign pass_last = (pass_addr == 8'hFF);
    assign mon_rd_grant = mon_issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_pending <= 1'b0;
        end else if (reg_issue) begin
            reg_pending <= 1'b1;
        end else if (hist_rd_ack) begin
            reg_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_state <= CLEAR_BOTH;
            pass_addr <= '0;
        end else if (bist_hold) begin
            pass_state <= BIST;
            pass_addr <= '0;
        end else begin
            case (pass_state)
                CLEAN: begin
                    if (swap_now) begin
                        pass_state <= MONITOR;
                    end
                end
                MONITOR: begin
                    if (mon_issue && mon_rd_last && hold_clear) begin
                        pass_state <= HELD;
                    end else if (mon_issue && mon_rd_last) begin
                        pass_state <= CLEAR;
                    end
                end
                HELD: begin
                    if (!hold_clear) begin
                        pass_state <= CLEAR;
                    end
                end
                CLEAR, CLEAR_BOTH: begin
                    if (clear_issue) begin
                        pass_addr <= pass_addr + 8'd1;
                        if (pass_last) begin
                            pass_state <= CLEAN;
                        end
                    end
                end
                BIST: begin
                    pass_state <= CLEAR_BOTH;
                end
                default: begin
                    pass_state <= CLEAR_BOTH;
                end
            endcase
        end
    end

    assign ready = (pass_state == CLEAN);
    assign clear_busy = (pass_state == CLEAR) || (pass_state == CLEAR_BOTH);
    assign frozen = (pass_state == HELD);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mon_start <= 1'b0;
        end else begin
            mon_start <= swap_now && (pass_state == CLEAN);
        end
    end

    // request registers toward the collars
    logic       read_issue;
    logic [7:0] frozen_addr;

    assign read_issue = reg_issue || mon_issue;
    assign frozen_addr = reg_issue ? hist_rd_addr : (mon_issue ? mon_rd_addr : pass_addr);

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic        is_active;
        logic        is_frozen;
        logic        write;
        logic        read;
        logic [7:0]  addr;
        logic [31:0] din;
        logic        men_q;
        logic        wen_q;
        logic        ren_q;
        logic [7:0]  addr_q;
        logic [31:0] din_q;
        logic        request_clk;

        assign is_active = (update_bank == b[0]);
        assign is_frozen = (frozen_bank == b[0]);

        always_comb begin
            write = 1'b0;
            read = 1'b0;
            addr = frozen_addr;
            din = '0;
            if (update_read && is_active) begin
                read = 1'b1;
                addr = bin2;
            end else if (update_write && (update_target == b[0])) begin
                write = 1'b1;
                addr = update_bin;
                din = update_sum;
            end else if (read_issue && is_frozen) begin
                read = 1'b1;
            end else if (clear_issue && (is_frozen || clear_both)) begin
                write = 1'b1;
            end
        end

        clock_gate u_gate_request (
            .clk     (clk),
            .enable  (read || write || !rst_n),
            .scan_en (scan_en),
            .gclk    (request_clk)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                men_q <= 1'b0;
                wen_q <= 1'b0;
                ren_q <= 1'b0;
            end else begin
                men_q <= read || write;
                wen_q <= write;
                ren_q <= read;
            end
        end

        always_ff @(posedge request_clk or negedge rst_n) begin
            if (!rst_n) begin
                addr_q <= '0;
                din_q <= '0;
            end else begin
                addr_q <= addr;
                din_q <= din;
            end
        end
    end

    assign bank0_men = g_bank[0].men_q;
    assign bank0_wen = g_bank[0].wen_q;
    assign bank0_ren = g_bank[0].ren_q;
    assign bank0_addr = g_bank[0].addr_q;
    assign bank0_din = g_bank[0].din_q;
    assign bank1_men = g_bank[1].men_q;
    assign bank1_wen = g_bank[1].wen_q;
    assign bank1_ren = g_bank[1].ren_q;
    assign bank1_addr = g_bank[1].addr_q;
    assign bank1_din = g_bank[1].din_q;

    // frozen read returns, in order, for the register bank or the monitor
    logic [4:1] return_valid;
    logic [4:1] return_register;
    logic [4:1] return_bank;
    logic [31:0] return_data;
    logic       return_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid <= '0;
            return_register <= '0;
            return_bank <= '0;
        end else begin
            return_valid <= {return_valid[3:1], read_issue};
            return_register <= {return_register[3:1], reg_issue};
            return_bank <= {return_bank[3:1], frozen_bank};
        end
    end

    clock_gate u_gate_return (
        .clk     (clk),
        .enable  (return_valid[4] || !rst_n),
        .scan_en (scan_en),
        .gclk    (return_clk)
    );

    always_ff @(posedge return_clk or negedge rst_n) begin
        if (!rst_n) begin
            return_data <= '0;
        end else begin
            return_data <= return_bank[4] ? bank1_rdata : bank0_rdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_rd_ack <= 1'b0;
            mon_rd_valid <= 1'b0;
        end else begin
            hist_rd_ack <= return_valid[4] && return_register[4];
            mon_rd_valid <= return_valid[4] && !return_register[4];
        end
    end

    assign hist_rd_data = return_data;
    assign mon_rd_data = return_data[16:0];

endmodule
