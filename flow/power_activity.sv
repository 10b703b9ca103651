// the bench, with the toggles of every net of the design written as SAIF (+saif=FILE)
module power_activity;
    charente_ce_tb bench ();

    string file;

    initial begin
        if (!$value$plusargs("saif=%s", file)) begin
            file = "workload.saif";
        end
        $dumpfile(file);
        $dumpvars(0, bench.dut);
    end
endmodule
