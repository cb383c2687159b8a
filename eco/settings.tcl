# Release 1.4 metal-only ECO settings

# Route the change on M2 to M5 alone
set eco_metal(signal_layers) M2-M6
