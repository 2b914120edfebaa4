// Four-phase bridge from the clk_reg register port to the clk_dsp register bank. The port side latches an access
// into held registers and raises its request flop, the DSP side sees it through sync_2ff, runs the access and raises
// its acknowledge flop, which comes back the same way. Held registers have no reset and load only while their side
// is idle. The port side takes a request only with the acknowledge low and the DSP domain seen out of reset. It
// lowers the request as soon as the access finishes, not when the master drops reg_req, so that a DSP reset can
// never present an access that was already answered as a new one.
module register_bridge (
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        clk_dsp,
    input  logic        rst_dsp_n,
    input  logic        scan_en,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [23:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        acc_valid,
    output logic        acc_we,
    output logic [11:0] acc_addr,
    output logic [23:0] acc_wdata,
    input  logic        acc_done,
    input  logic [31:0] acc_rdata
);

    // port side
    logic        request;
    logic        ack_seen;
    logic        dsp_ready_seen;
    logic        dsp_ack;
    logic        dsp_ready;
    logic        take;
    logic        finish;
    logic [11:0] held_addr;
    logic        held_we;
    logic [23:0] held_wdata;
    logic [31:0] held_rdata;
    logic        held_port_clk;
    logic        rdata_port_clk;

    sync_2ff #(
        .WIDTH (2)
    ) u_sync_to_reg (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     ({dsp_ack, dsp_ready}),
        .q     ({ack_seen, dsp_ready_seen})
    );

    assign take = reg_req && !request && !reg_ack && !ack_seen && dsp_ready_seen;
    assign finish = request && !reg_ack && ack_seen && dsp_ready_seen;

    clock_gate u_gate_held_port (
        .clk     (clk_reg),
        .enable  (take),
        .scan_en (scan_en),
        .gclk    (held_port_clk)
    );

    // no reset, so a port reset never changes what the DSP side may be reading
    always_ff @(posedge held_port_clk) begin
        held_addr <= reg_addr;
        held_we <= reg_we;
        held_wdata <= reg_wdata[23:0];
    end

    always_ff @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else if (take) begin
            request <= 1'b1;
        end else if (finish) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
        end else if (reg_ack && !reg_req) begin
            reg_ack <= 1'b0;
        end
    end

    clock_gate u_gate_rdata_port (
        .clk     (clk_reg),
        .enable  (finish || !rst_reg_n),
        .scan_en (scan_en),
        .gclk    (rdata_port_clk)
    );

    always_ff @(posedge rdata_port_clk or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            reg_rdata <= '0;
        end else begin
            reg_rdata <= held_rdata;
        end
    end

    // DSP side
    logic request_seen;
    logic held_dsp_clk;

    sync_2ff #(
        .WIDTH (1)
    ) u_sync_to_dsp (
        .clk   (clk_dsp),
        .rst_n (rst_dsp_n),
        .d     (request),
        .q     (request_seen)
    );

    always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            dsp_ready <= 1'b0;
            dsp_ack <= 1'b0;
        end else begin
            dsp_ready <= 1'b1;
            dsp_ack <= request_seen && (dsp_ack || acc_done);
        end
    end

    assign acc_valid = request_seen && !dsp_ack;
    assign acc_we = held_we;
    assign acc_addr = held_addr;
    assign acc_wdata = held_wdata;

    clock_gate u_gate_held_dsp (
        .clk     (clk_dsp),
        .enable  (acc_valid && acc_done),
        .scan_en (scan_en),
        .gclk    (held_dsp_clk)
    );

    // no reset, so a DSP reset never tears the data of an acknowledge already on its way
    always_ff @(posedge held_dsp_clk) begin
        held_rdata <= acc_rdata;
    end

endmodule
