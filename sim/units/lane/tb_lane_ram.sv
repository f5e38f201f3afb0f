// ============================================================================
// tb_lane_ram.sv
// Ring RAM model against the block RAM primitive
// ============================================================================

module tb_lane_ram;

    logic write_clk = 1'b0;
    logic read_clk  = 1'b0;

    always #5.0   write_clk = !write_clk;
    always #6.667 read_clk  = !read_clk;

    // Both RAMs see the same ports
    logic        write_enable  = 1'b0;
    logic [8:0]  write_address = '0;
    logic [35:0] write_data    = '0;
    logic        read_enable   = 1'b0;
    logic        output_enable = 1'b0;
    logic [8:0]  read_address  = '0;
    logic [35:0] model_data, block_data;

    trc_lane_ram #(.OUTPUT_REGISTER(1'b1)) model (
        .write_clk     (write_clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clk      (read_clk),
        .read_enable   (read_enable),
        .output_enable (output_enable),
        .read_address  (read_address),
        .read_data     (model_data)
    );

    trc_block_ram block (
        .write_clk     (write_clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clk      (read_clk),
        .read_enable   (read_enable),
        .output_enable (output_enable),
        .read_address  (read_address),
        .read_data     (block_data)
    );

    // Writes fill the RAM first and then continue beside the reads
    initial begin
        for (int address = 0; address < 512; address++) begin
            @(negedge write_clk);
            write_enable  = 1'b1;
            write_address = 9'(address);
            write_data    = {$urandom, $urandom};
        end
        forever begin
            @(negedge write_clk);
            write_enable  = $urandom_range(1) == 0;
            write_address = 9'($urandom);
            write_data    = {$urandom, $urandom};
        end
    end

    // Random enables, each alone and together
    int  errors = 0;
    int  checks = 0;
    bit  latched = 1'b0;
    bit  loaded  = 1'b0;

    initial begin
        repeat (400) @(negedge read_clk);
        for (int cycle = 0; cycle < 20000; cycle++) begin
            if (loaded) begin
                checks++;
                if (model_data !== block_data) begin
                    errors++;
                    if (errors <= 10)
                        $display("FAIL cycle %0d: ring model reads %h, block RAM %h", cycle, model_data, block_data);
                end
            end
            if (output_enable && latched) loaded = 1'b1;
            if (read_enable) latched = 1'b1;

            read_enable   = $urandom_range(3) != 0;
            output_enable = $urandom_range(3) != 0;
            read_address  = 9'($urandom);
            @(negedge read_clk);
        end

        if (errors == 0 && checks > 10000) $display("PASS tb_lane_ram: %0d cycles equal", checks);
        else                              $display("FAIL tb_lane_ram: %0d of %0d cycles differ", errors, checks);
        $finish;
    end

endmodule
