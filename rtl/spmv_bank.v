module spmv_bank #(
    parameter  NUM_BANKS = 4,
    localparam NUM_SRAM = (NUM_BANKS <= 3) ? 2 : 1,
    localparam LOCAL_W = (NUM_BANKS <= 3) ? 9 : 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire [1:0]           wr_valid,
    input  wire [63:0]          wr_value,
    input  wire [2*LOCAL_W-1:0] wr_local,
    output wire [3:0]           queue_free,
    output wire                 busy,

    input  wire                 access_read_enable,
    input  wire                 access_read_sram,
    input  wire [6:0]           access_read_address,
    output wire [63:0]          access_read_data,
    input  wire                 access_write_enable,
    input  wire                 access_write_sram,
    input  wire [6:0]           access_write_address,
    input  wire [63:0]          access_write_data,
    input  wire [63:0]          access_write_mask
);

    localparam ENTRY_W = 32 + LOCAL_W;

    // product queue
    wire [ENTRY_W-1:0] head;
    wire               queue_empty;
    wire               issue;

    spmv_bank_queue #(
        .WIDTH (ENTRY_W)
    ) u_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .wr_valid (wr_valid),
        .wr_data  ({wr_local[2*LOCAL_W-1:LOCAL_W], wr_value[63:32], wr_local[LOCAL_W-1:0], wr_value[31:0]}),
        .pop      (issue),
        .head     (head),
        .empty    (queue_empty),
        .free     (queue_free)
    );

    wire [31:0]        head_value = head[31:0];
    wire [LOCAL_W-1:0] head_local = head[ENTRY_W-1:32];
    wire               head_half = head_local[0];
    wire [6:0]         head_word = head_local[7:1];

    // pipeline state
    reg                issue_valid;
    reg [LOCAL_W-1:0]  issue_local;
    reg [31:0]         issue_value;
    reg                stage1_valid;
    reg [LOCAL_W-1:0]  stage1_local;
    reg                stage2_valid;
    reg [LOCAL_W-1:0]  stage2_local;
    reg                sum_valid;
    reg [LOCAL_W-1:0]  sum_local;
    wire [31:0]        sum;

    // hazards against the rows in flight
    wire issue_match = issue_valid && issue_local == head_local;
    wire stage1_match = stage1_valid && stage1_local == head_local;
    wire forward = stage2_valid && stage2_local == head_local;
    wire word_written = sum_valid && sum_local[LOCAL_W-1:1] == head_local[LOCAL_W-1:1];

    // a forwarded product reads nothing, so only a read waits for the word being written
    assign issue = !queue_empty && !issue_match && !stage1_match && (forward || !word_written);

    wire read = issue && !forward;

    // In the first cycle of a reset the queue and the pipeline still hold their
    // power-up state, so the pipeline's SRAM enables are masked with the reset.
    wire pipeline_read = rst_n && read;
    wire pipeline_write = rst_n && sum_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            issue_valid <= issue;
            stage1_valid <= issue_valid;
            stage2_valid <= stage1_valid;
            sum_valid <= stage2_valid;
        end
    end

    always @(posedge clk) begin
        issue_local <= head_local;
        issue_value <= head_value;
        stage1_local <= issue_local;
        stage2_local <= stage1_local;
        sum_local <= stage2_local;
    end

    // SRAM selection by local index
    wire [NUM_SRAM-1:0] head_sram;
    wire [NUM_SRAM-1:0] sum_sram;
    wire [NUM_SRAM-1:0] access_read_select;
    wire [NUM_SRAM-1:0] access_write_select;

    generate
        if (NUM_SRAM == 2) begin : two_sram
            assign head_sram = {head_local[LOCAL_W-1], !head_local[LOCAL_W-1]};
            assign sum_sram = {sum_local[LOCAL_W-1], !sum_local[LOCAL_W-1]};
            assign access_read_select = {access_read_sram, !access_read_sram};
            assign access_write_select = {access_write_sram, !access_write_sram};
        end else begin : one_sram
            assign head_sram = 1'b1;
            assign sum_sram = 1'b1;
            assign access_read_select = 1'b1;
            assign access_write_select = 1'b1;
        end
    endgenerate

    // operand select
    // The selects are registered one-hot at issue so that the late SRAM data passes a single AND-OR level into the adder.
    reg                 select_forward;
    reg [NUM_SRAM-1:0]  select_low;
    reg [NUM_SRAM-1:0]  select_high;
    wire [64*NUM_SRAM-1:0] sram_read_data;
    reg [31:0]          operand;
    integer             s;

    always @(posedge clk) begin
        select_forward <= issue && forward;
        select_low <= {NUM_SRAM{read && !head_half}} & head_sram;
        select_high <= {NUM_SRAM{read && head_half}} & head_sram;
    end

    always @* begin
        operand = {32{select_forward}} & sum;
        for (s = 0; s < NUM_SRAM; s = s + 1) begin
            operand = operand | ({32{select_low[s]}} & sram_read_data[64*s +: 32]);
            operand = operand | ({32{select_high[s]}} & sram_read_data[64*s+32 +: 32]);
        end
    end

    spmv_fp32_add u_add (
        .clk (clk),
        .a   (operand),
        .b   (issue_value),
        .sum (sum)
    );

    // SRAM ports, the access port only while the pipeline is idle
    wire [NUM_SRAM-1:0] sram_read_enable = ({NUM_SRAM{pipeline_read}} & head_sram) | ({NUM_SRAM{access_read_enable}} & access_read_select);
    wire [NUM_SRAM-1:0] sram_write_enable = ({NUM_SRAM{pipeline_write}} & sum_sram) | ({NUM_SRAM{access_write_enable}} & access_write_select);
    wire [6:0]          sram_read_address = access_read_enable ? access_read_address : head_word;
    wire [6:0]          sram_write_address = access_write_enable ? access_write_address : sum_local[7:1];
    wire [63:0]         sram_write_data = access_write_enable ? access_write_data : {sum, sum};
    wire [63:0]         sram_write_mask = access_write_enable ? access_write_mask : {{32{sum_local[0]}}, {32{!sum_local[0]}}};

    spmv_sram_128x64 u_sram0 (
        .clk           (clk),
        .read_enable   (sram_read_enable[0]),
        .read_address  (sram_read_address),
        .read_data     (sram_read_data[63:0]),
        .write_enable  (sram_write_enable[0]),
        .write_address (sram_write_address),
        .write_data    (sram_write_data),
        .write_mask    (sram_write_mask)
    );

    generate
        if (NUM_SRAM == 2) begin : second_sram
            reg access_read_second;

            spmv_sram_128x64 u_sram1 (
                .clk           (clk),
                .read_enable   (sram_read_enable[1]),
                .read_address  (sram_read_address),
                .read_data     (sram_read_data[127:64]),
                .write_enable  (sram_write_enable[1]),
                .write_address (sram_write_address),
                .write_data    (sram_write_data),
                .write_mask    (sram_write_mask)
            );

            always @(posedge clk) begin
                if (access_read_enable)
                    access_read_second <= access_read_sram;
            end

            assign access_read_data = access_read_second ? sram_read_data[127:64] : sram_read_data[63:0];
        end else begin : first_sram_only
            assign access_read_data = sram_read_data[63:0];
        end
    endgenerate

    assign busy = !queue_empty || issue_valid || stage1_valid || stage2_valid || sum_valid;

endmodule
