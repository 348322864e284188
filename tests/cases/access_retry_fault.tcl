# A wrong expectation: the test must fail on it (make access-retry-test).
lappend pin_cases {{[ERROR DRT-1231] Pin u_a/SE does not have access point} {u_a SI}}
