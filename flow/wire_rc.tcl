# Afton-TBU placement wire estimate

# Fit the estimate to extraction
# Values in kohm and fF per um of Steiner length, fitted to the slow-corner
# extraction of flow run base. Vias are about 45% of the extracted signal
# resistance, so the resistance is set between the whole-block fit and the
# long-net slope: it matches total negative slack and reads the worst path
# 24 ps optimistic (runs/wire_estimate.rst).
set_wire_rc -signal -resistance 0.0455 -capacitance 0.1873
set_wire_rc -clock -resistance 0.0347 -capacitance 0.1683
