module bank_tb;

    parameter NUM_BANKS = 4;

    localparam NUM_SRAM = (NUM_BANKS <= 3) ? 2 : 1;
    localparam LOCAL_W = (NUM_BANKS <= 3) ? 9 : 8;
    localparam WORDS = 128 * NUM_SRAM;
    localparam CYCLE_LIMIT = 2000000;

    reg                  clk = 1'b0;
    reg                  rst_n = 1'b0;
    reg [1:0]            wr_valid = 2'b00;
    reg [63:0]           wr_value = 64'd0;
    reg [2*LOCAL_W-1:0]  wr_local = 0;
    wire [3:0]           queue_free;
    wire                 busy;
    reg                  access_read_enable = 1'b0;
    reg                  access_read_sram = 1'b0;
    reg [6:0]            access_read_address = 7'd0;
    wire [63:0]          access_read_data;
    reg                  access_write_enable = 1'b0;
    reg                  access_write_sram = 1'b0;
    reg [6:0]            access_write_address = 7'd0;
    reg [63:0]           access_write_data = 64'd0;
    reg [63:0]           access_write_mask = 64'd0;

    spmv_bank #(
        .NUM_BANKS (NUM_BANKS)
    ) dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .wr_valid             (wr_valid),
        .wr_value             (wr_value),
        .wr_local             (wr_local),
        .queue_free           (queue_free),
        .busy                 (busy),
        .access_read_enable   (access_read_enable),
        .access_read_sram     (access_read_sram),
        .access_read_address  (access_read_address),
        .access_read_data     (access_read_data),
        .access_write_enable  (access_write_enable),
        .access_write_sram    (access_write_sram),
        .access_write_address (access_write_address),
        .access_write_data    (access_write_data),
        .access_write_mask    (access_write_mask)
    );

    always #5 clk = !clk;

    integer errors = 0;
    integer cycles = 0;
    integer forwarded = 0;
    integer reads = 0;
    integer stalls = 0;
    integer word_waits = 0;
    integer full_cycles = 0;
    integer products = 0;
    integer sums_checked = 0;
    integer s;

    always @(posedge clk)
        cycles = cycles + 1;

    // no read and write of one word at one edge
    always @(posedge clk) begin
        for (s = 0; s < NUM_SRAM; s = s + 1) begin
            if (dut.sram_read_enable[s] && dut.sram_write_enable[s] && dut.sram_read_address == dut.sram_write_address) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: SRAM %0d reads and writes word %0d at one edge", cycles, s, dut.sram_read_address);
            end
        end
    end

    // no SRAM enable from the pipeline while the reset is held; the access port is idle then
    always @(posedge clk) begin
        if (!rst_n && (dut.sram_read_enable !== {NUM_SRAM{1'b0}} || dut.sram_write_enable !== {NUM_SRAM{1'b0}})) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: SRAM enable %b/%b during reset", cycles, dut.sram_read_enable, dut.sram_write_enable);
        end
    end

    // rows issued at the last three edges, kept apart from the design's own compare
    reg [LOCAL_W-1:0] issued_local [1:3];
    reg [3:1]         issued_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            issued_valid <= 3'b000;
        end else begin
            if (dut.issue) begin
                if ((issued_valid[1] && issued_local[1] == dut.head_local) || (issued_valid[2] && issued_local[2] == dut.head_local)) begin
                    errors = errors + 1;
                    $display("ERROR cycle %0d: row %0d issued while its sum is in the first stages", cycles, dut.head_local);
                end
                if (issued_valid[3] && issued_local[3] == dut.head_local) begin
                    forwarded = forwarded + 1;
                    if (dut.sram_read_enable != 0) begin
                        errors = errors + 1;
                        $display("ERROR cycle %0d: read enable asserted for forwarded row %0d", cycles, dut.head_local);
                    end
                end else begin
                    reads = reads + 1;
                    if (dut.sram_read_enable == 0) begin
                        errors = errors + 1;
                        $display("ERROR cycle %0d: row %0d issued without a read", cycles, dut.head_local);
                    end
                end
            end else if (dut.sram_read_enable != 0 && !access_read_enable) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: read enable without an issue", cycles);
            end
            if (!dut.queue_empty && !dut.issue) begin
                stalls = stalls + 1;
                if (!dut.issue_match && !dut.stage1_match)
                    word_waits = word_waits + 1;
            end
            if (queue_free == 4'd0)
                full_cycles = full_cycles + 1;
            issued_valid <= {issued_valid[2:1], dut.issue};
            issued_local[1] <= dut.head_local;
            issued_local[2] <= issued_local[1];
            issued_local[3] <= issued_local[2];
        end
    end

    // free count against the testbench's own occupancy
    integer occupancy = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (wr_valid[0] + wr_valid[1] > 8 - occupancy) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: queue overrun", cycles);
            end
            occupancy = occupancy + wr_valid[0] + wr_valid[1] - dut.issue;
        end
    end

    always @(negedge clk) begin
        if (rst_n && queue_free != 8 - occupancy) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: queue_free %0d with %0d entries held", cycles, queue_free, occupancy);
        end
    end

    // stimulus
    reg [91:0] stream [0:65535];
    reg [31:0] expected [0:16383];
    reg [91:0] entry;
    integer    line;
    integer    run;
    integer    word;
    integer    finished;

    task clear_all;
        begin
            for (word = 0; word < WORDS; word = word + 1) begin
                access_write_enable = 1'b1;
                access_write_sram = word / 128;
                access_write_address = word % 128;
                access_write_data = 64'd0;
                access_write_mask = {64{1'b1}};
                @(negedge clk);
            end
            access_write_enable = 1'b0;
        end
    endtask

    // read each word and write zero behind it
    task drain;
        begin
            for (word = 0; word <= WORDS; word = word + 1) begin
                access_read_enable = word < WORDS;
                access_read_sram = (word % WORDS) / 128;
                access_read_address = word % 128;
                access_write_enable = word > 0;
                access_write_sram = ((word + WORDS - 1) % WORDS) / 128;
                access_write_address = (word + 127) % 128;
                access_write_data = 64'd0;
                access_write_mask = {64{1'b1}};
                if (word > 0) begin
                    sums_checked = sums_checked + 2;
                    if (access_read_data !== {expected[run*2*WORDS + 2*word - 1], expected[run*2*WORDS + 2*word - 2]}) begin
                        errors = errors + 1;
                        if (errors < 20)
                            $display("ERROR run %0d word %0d: read %h, expected %h%h", run, word - 1, access_read_data, expected[run*2*WORDS + 2*word - 1], expected[run*2*WORDS + 2*word - 2]);
                    end
                end
                @(negedge clk);
            end
            access_read_enable = 1'b0;
            access_write_enable = 1'b0;
        end
    endtask

    initial begin
        $readmemh("stream.hex", stream);
        $readmemh("expected.hex", expected);

        repeat (4)
            @(negedge clk);
        rst_n = 1'b1;
        clear_all;

        line = 0;
        run = 0;
        finished = 0;
        while (!finished) begin
            entry = stream[line];
            if (entry[90]) begin
                wr_valid = 2'b00;
                @(negedge clk);
                while (busy)
                    @(negedge clk);
                drain;
                run = run + 1;
                finished = entry[91];
                line = line + 1;
            end else begin
                if (queue_free >= entry[88] + entry[89]) begin
                    wr_valid = entry[89:88];
                    wr_local = {entry[LOCAL_W+75:76], entry[LOCAL_W+31:32]};
                    wr_value = {entry[75:44], entry[31:0]};
                    products = products + entry[88] + entry[89];
                    line = line + 1;
                end else begin
                    wr_valid = 2'b00;
                end
                @(negedge clk);
            end
            if (cycles > CYCLE_LIMIT) begin
                errors = errors + 1;
                $display("ERROR: no progress after %0d cycles", cycles);
                finished = 1;
            end
        end

        $display("bank_tb NUM_BANKS=%0d: %0d runs, %0d products, %0d sums checked, %0d cycles", NUM_BANKS, run, products, sums_checked, cycles);
        $display("bank_tb issues: %0d with a read, %0d forwarded, %0d stall cycles (%0d on the word being written), %0d cycles with the queue full",
                 reads, forwarded, stalls, word_waits, full_cycles);
        if (errors == 0)
            $display("bank_tb PASS");
        else
            $display("bank_tb FAIL: %0d errors", errors);
        $finish;
    end

endmodule
