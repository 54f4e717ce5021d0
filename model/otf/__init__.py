# Overlap track finder reference model
