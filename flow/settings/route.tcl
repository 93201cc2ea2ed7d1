# Global routing settings

# Capacity held back on each layer, which leaves the detailed router room on the crowded lower layers
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
