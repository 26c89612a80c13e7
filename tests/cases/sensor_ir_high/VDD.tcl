# Bad input for scripts/sensor_ir.py: the sensor's VDD pins drop 1.7%, which the check must refuse
set ::so::volts "0.7"
