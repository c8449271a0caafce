# Sandbank-SRS 1.2 GHz grade: the core period, and the core ports' budgets as the
# specification's shares of it (times in ps)

set core_period 833

# Sample input and results, read address, read data
set sample_share 40.30
set address_share 45.07
set data_share 49.85
set results_share 40.30

set sample_budget [expr {$core_period * $sample_share / 100.0}]
set address_budget [expr {$core_period * $address_share / 100.0}]
set data_budget [expr {$core_period * $data_share / 100.0}]
set results_budget [expr {$core_period * $results_share / 100.0}]

# Asynchronous inputs and the register port crossings are bounded by one core period in
# every mode.
set crossing_bound $core_period
