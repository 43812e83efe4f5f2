# Bad placed layout for the floorplan check, made from a good one by sed

# Turn key bank 0 so that its pins face away from its channel
/\(bank\\\[0\\\]\.u_kbank\|u_kbank0\)\.u_macro fakeram_256x128 /s/ S ;$/ N ;/

# Drop the placement blockages over the channels
/^BLOCKAGES/,/^END BLOCKAGES/d
