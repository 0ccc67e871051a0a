library(case_memory) {
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
    cell(fakeram_256x128) {
        pin(clk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(energy) {
                    values ("1.345, 1.345")
                }
                fall_power(energy) {
                    values ("1.345, 1.345")
                }
            }
        }
        pin(ce_in) {
            direction : input;
        }
    }
}
