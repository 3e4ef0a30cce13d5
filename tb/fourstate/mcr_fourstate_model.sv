// ============================================================================
// mcr_fourstate_model.sv: reference model replay of a four-state trace
// ============================================================================

module mcr_fourstate_model;
    import mcr_model_pkg::*;

    mcr_registers  registers;
    mcr_copy_model copies;

    string  run_name;
    string  trace_file;
    integer trace;
    integer findings;
    integer line_number;
    integer cells;
    integer matched;
    integer flushed;
    bit     ended;

    // Ingress mask of cards 16 to 31, as in the main testbench: 0 unmasked,
    // 1 masked, 2 changing
    int     mask_state;

    function automatic void finding(string message);
        findings++;
        if (findings <= 40) $display("  FAIL line %0d: %s", line_number, message);
    endfunction

    // The lookup window and the mask are those of accept_cell in the main
    // testbench
    function automatic void accept_cell(longint first_cycle, bit [9:0] group, bit [511:0] beat0,
                                        bit [511:0] beat1);
        cell_t     record;
        bit [63:0] values[$];
        bit [63:0] sure64;
        bit [63:0] maybe64;
        bit [31:0] sure;
        bit [31:0] maybe;
        record.serial = int'(beat0[31:0]);
        record.group  = group;
        record.beat0  = beat0;
        record.beat1  = beat1;
        registers.group_table.lookup(int'(group), first_cycle, first_cycle + 4, values);
        registers.group_table.fold(values, sure64, maybe64);
        sure  = sure64[31:0];
        maybe = maybe64[31:0];
        if (!registers.group_table.written[group]) finding($sformatf("group %0d sent before it was written", group));
        if (mask_state == 1) begin
            sure  &= 32'h0000_FFFF;
            maybe &= 32'h0000_FFFF;
        end else if (mask_state == 2) begin
            maybe = maybe | (sure & 32'hFFFF_0000);
            sure  &= 32'h0000_FFFF;
        end
        copies.add_cell(record, sure, maybe);
        cells++;
    endfunction

    function automatic void finish_run();
        int waiting;
        ended = 1;
        waiting = copies.mandatory(0, CARDS - 1);
        if (waiting != 0) begin
            finding($sformatf("%0d predicted copies never left the block", waiting));
            for (int card = 0; card < CARDS; card++)
                if (copies.pending[card].size() > 0)
                    $display("    card %0d: %0d copies waiting, first cell %0d", card, copies.pending[card].size(),
                             copies.pending[card][0].serial);
        end
    endfunction

    function automatic int words(string line);
        int  count;
        bit  inside_word;
        count       = 0;
        inside_word = 0;
        for (int index = 0; index < line.len(); index++) begin
            if (line[index] inside {" ", "\t", "\n", "\r"}) begin
                inside_word = 0;
            end else if (!inside_word) begin
                inside_word = 1;
                count++;
            end
        end
        return count;
    endfunction

    // One trace line. Every field is known and lowercase hex or decimal, so
    // any x or z digit from the four-state run is a finding.
    function automatic void replay(string line);
        string      keyword;
        longint     cycle;
        longint     first_cycle;
        int         port;
        int         first;
        int         last;
        int         fields;
        int         wanted;
        int         dropped;
        bit [15:0]  address;
        bit [31:0]  data;
        bit [15:0]  header;
        bit [31:0]  crc;
        bit [9:0]   group;
        bit [511:0] beat0;
        bit [511:0] beat1;
        string      message;

        for (int index = 0; index < line.len(); index++) begin
            if (line[index] inside {"x", "X", "z", "Z"}) begin
                finding($sformatf("unknown value: %s", line));
                return;
            end
        end
        fields = $sscanf(line, "%s", keyword);
        if (fields != 1) return;
        if (ended) begin
            finding($sformatf("line after the end of the run: %s", line));
            return;
        end

        case (keyword)
            "write_start": begin
                wanted = 4;
                fields = $sscanf(line, "%s %d %h %h", keyword, cycle, address, data);
                if (fields == wanted) registers.write_start(address, data, cycle);
            end
            "write_done": begin
                wanted = 4;
                fields = $sscanf(line, "%s %d %h %h", keyword, cycle, address, data);
                if (fields == wanted) registers.write_done(address, data, cycle);
            end
            "write_undo": begin
                wanted = 3;
                fields = $sscanf(line, "%s %d %h", keyword, cycle, address);
                if (fields == wanted) registers.write_undo(address);
            end
            "mask": begin
                wanted = 3;
                fields = $sscanf(line, "%s %d %d", keyword, cycle, mask_state);
            end
            "optional": begin
                wanted = 4;
                fields = $sscanf(line, "%s %d %d %d", keyword, cycle, first, last);
                if (fields == wanted) copies.make_optional(first, last);
            end
            "flush": begin
                wanted = 4;
                fields = $sscanf(line, "%s %d %d %d", keyword, cycle, first, last);
                if (fields == wanted) begin
                    dropped = copies.flush_optional(first, last);
                    flushed += dropped;
                    $display("  cycle %0d: %0d copies for cards %0d to %0d dropped", cycle, dropped, first, last);
                end
            end
            "switched_reset": begin
                wanted = 2;
                fields = $sscanf(line, "%s %d", keyword, cycle);
                if (fields == wanted) registers.switched_reset();
            end
            "cell": begin
                wanted = 6;
                fields = $sscanf(line, "%s %d %d %h %h %h", keyword, first_cycle, cycle, group, beat0, beat1);
                if (fields == wanted) accept_cell(first_cycle, group, beat0, beat1);
            end
            "copy": begin
                wanted = 7;
                fields = $sscanf(line, "%s %d %d %h %h %h %h", keyword, cycle, port, header, crc, beat0, beat1);
                if (fields == wanted) begin
                    message = copies.receive(port, header, beat0, beat1, crc);
                    if (message != "") finding($sformatf("cycle %0d: %s", cycle, message));
                    else matched++;
                end
            end
            "end": begin
                wanted = 2;
                fields = $sscanf(line, "%s %d", keyword, cycle);
                if (fields == wanted) finish_run();
            end
            default: begin
                finding($sformatf("unknown line: %s", line));
                return;
            end
        endcase
        if (fields != wanted || words(line) != wanted) finding($sformatf("unparsed line: %s", line));
    endfunction

    initial begin
        string line;
        findings    = 0;
        line_number = 0;
        cells       = 0;
        matched     = 0;
        flushed     = 0;
        ended       = 0;
        mask_state  = 1;
        registers   = new();
        copies      = new();
        if (!$value$plusargs("run=%s", run_name)) run_name = "cards16_switch";
        if (!$value$plusargs("trace=%s", trace_file)) trace_file = "";
        $display("mcr_fourstate_model: run %s, trace %s", run_name, trace_file);

        trace = $fopen(trace_file, "r");
        if (trace == 0) begin
            finding($sformatf("cannot open the trace %s", trace_file));
        end else begin
            while ($fgets(line, trace) != 0) begin
                line_number++;
                if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
                replay(line);
            end
            $fclose(trace);
        end
        if (!ended) finding("the trace has no end line, so the run did not finish");

        $display("  %0d cells, %0d copies matched the model, %0d optional copies dropped", cells, matched, flushed);
        for (int slice = 0; slice < SLICES; slice++) begin
            string counts;
            counts = "";
            for (int card = 8 * slice; card < 8 * slice + 8; card++) counts = {counts, $sformatf(" %3d", copies.delivered[card])};
            $display("  copies to cards %2d to %2d:%s", 8 * slice, 8 * slice + 7, counts);
        end
        if (findings > 40) $display("  FAIL ... %0d more", findings - 40);
        $display("MODEL %s %s: %0d findings", findings == 0 ? "PASS" : "FAIL", run_name, findings);
        $finish;
    end

endmodule
