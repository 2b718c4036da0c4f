module sram_macro_model #(
    parameter ADDR_WIDTH = 10,
    parameter DATA_WIDTH = 64
) (
    input                       clk,
    input                       men,
    input                       wen,
    input                       ren,
    input      [ADDR_WIDTH-1:0] addr,
    input      [DATA_WIDTH-1:0] din,
    input      [DATA_WIDTH-1:0] bm,
    output reg [DATA_WIDTH-1:0] dout
);

    reg [DATA_WIDTH-1:0] memory [0:(1 << ADDR_WIDTH)-1];

    reg     faulty;
    integer fault_bit;
    integer fault_value;
    integer fault_addr;
    integer fault_writes;
    integer write_count;

    function automatic bit ends_with(input string text, input string tail);
        int start;
        start = text.len() - tail.len();
        if (start < 0) begin
            return 0;
        end
        if (text.substr(start, text.len() - 1) != tail) begin
            return 0;
        end
        return start == 0 || text.getc(start - 1) == ".";
    endfunction

    string here;
    string parent;
    string target;
    int    cut;

    // fault selection by plusargs
    initial begin
        faulty       = 1'b0;
        fault_bit    = 0;
        fault_value  = 1;
        fault_addr   = -1;
        fault_writes = 0;
        write_count  = 0;

        here = $sformatf("%m");
        cut  = here.len() - 1;
        while (cut > 0 && here.getc(cut) != ".") begin
            cut = cut - 1;
        end
        parent = here.substr(0, cut - 1);

        if ($value$plusargs("sram_fault=%s", target)) begin
            faulty = ends_with(parent, target);
        end
        void'($value$plusargs("sram_fault_bit=%d", fault_bit));
        void'($value$plusargs("sram_fault_value=%d", fault_value));
        void'($value$plusargs("sram_fault_addr=%d", fault_addr));
        void'($value$plusargs("sram_fault_writes=%d", fault_writes));
        if (faulty) begin
            $display("sram model: bit %0d stuck at %0d in %s", fault_bit, fault_value, parent);
        end
    end

    function automatic [DATA_WIDTH-1:0] apply_fault(input [ADDR_WIDTH-1:0] word_addr,
                                                    input [DATA_WIDTH-1:0] word);
        apply_fault = word;
        if (faulty && (fault_addr < 0 || fault_addr == int'(word_addr)) && write_count >= fault_writes) begin
            apply_fault[fault_bit] = fault_value[0];
        end
    endfunction

    always @(posedge clk) begin
        if (men && wen) begin
            memory[addr] <= (memory[addr] & ~bm) | (din & bm);
            if (fault_addr == int'(addr)) begin
                write_count <= write_count + 1;
            end
            if (ren) begin
                dout <= (memory[addr] & ~bm) | (din & bm);
            end
        end else if (men && ren) begin
            dout <= apply_fault(addr, memory[addr]);
        end
    end

endmodule
