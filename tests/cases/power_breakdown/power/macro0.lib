library(fakeram_256x64) {
    capacitive_load_unit (1,pf);
    cell(fakeram_256x64) {
        pin(clk) {
            direction : input;
            capacitance : 0.025;
        }
        pin(ce_in) {
            direction : input;
            capacitance : 0.005;
        }
        pin(we_in) {
            direction : input;
            capacitance : 0.005;
        }
    }
}
