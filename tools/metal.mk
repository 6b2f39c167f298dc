# METAL-ONLY CHANGES
# The router cures antenna faults of a metal-only change with metal bridges alone, so it adds no cell.
# This lives apart from tools.mk, which every stage of the flow hashes.
METAL_ROUTE_ARGS := -bridge_antennas
