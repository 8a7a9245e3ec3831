# ============================================================================
# mau_bumps.toml : supply feed points of the top, generated
# ============================================================================

# Written by the top's floorplan stage (flow/mau/floorplan.tcl) and copied
# here by make bumps.
[power]
sources.VDD = [["M9", 31.160, 21.800], ["M9", 31.160, 25.000], ["M9", 31.160, 28.200], ["M9", 20.360, 21.800], ["M9", 20.360, 25.000], ["M9", 20.360, 28.200], ["M9", 31.160, 71.800], ["M9", 31.160, 75.000], ["M9", 31.160, 78.200], ["M9", 20.360, 71.800], ["M9", 20.360, 75.000], ["M9", 20.360, 78.200], ["M9", 31.160, 121.800], ["M9", 31.160, 125.000], ["M9", 31.160, 128.200], ["M9", 20.360, 121.800], ["M9", 20.360, 125.000], ["M9", 20.360, 128.200], ["M9", 31.160, 171.800], ["M9", 31.160, 175.000], ["M9", 31.160, 178.200], ["M9", 20.360, 171.800], ["M9", 20.360, 175.000], ["M9", 20.360, 178.200], ["M9", 31.160, 221.800], ["M9", 31.160, 225.000], ["M9", 31.160, 228.200], ["M9", 20.360, 221.800], ["M9", 20.360, 225.000], ["M9", 20.360, 228.200], ["M9", 31.160, 271.800], ["M9", 31.160, 275.000], ["M9", 31.160, 278.200], ["M9", 20.360, 271.800], ["M9", 20.360, 275.000], ["M9", 20.360, 278.200], ["M9", 31.160, 321.800], ["M9", 31.160, 325.000], ["M9", 31.160, 328.200], ["M9", 20.360, 321.800], ["M9", 20.360, 325.000], ["M9", 20.360, 328.200], ["M9", 74.360, 21.800], ["M9", 74.360, 25.000], ["M9", 74.360, 28.200], ["M9", 74.360, 71.800], ["M9", 74.360, 75.000], ["M9", 74.360, 78.200], ["M9", 74.360, 121.800], ["M9", 74.360, 125.000], ["M9", 74.360, 128.200], ["M9", 74.360, 171.800], ["M9", 74.360, 175.000], ["M9", 74.360, 178.200], ["M9", 74.360, 221.800], ["M9", 74.360, 225.000], ["M9", 74.360, 228.200], ["M9", 74.360, 271.800], ["M9", 74.360, 275.000], ["M9", 74.360, 278.200], ["M9", 74.360, 321.800], ["M9", 74.360, 325.000], ["M9", 74.360, 328.200], ["M9", 128.360, 21.800], ["M9", 128.360, 25.000], ["M9", 128.360, 28.200], ["M9", 128.360, 71.800], ["M9", 128.360, 75.000], ["M9", 128.360, 78.200], ["M9", 128.360, 121.800], ["M9", 128.360, 125.000], ["M9", 128.360, 128.200], ["M9", 128.360, 171.800], ["M9", 128.360, 175.000], ["M9", 128.360, 178.200], ["M9", 128.360, 221.800], ["M9", 128.360, 225.000], ["M9", 128.360, 228.200], ["M9", 128.360, 271.800], ["M9", 128.360, 275.000], ["M9", 128.360, 278.200], ["M9", 128.360, 321.800], ["M9", 128.360, 325.000], ["M9", 128.360, 328.200], ["M9", 171.560, 21.800], ["M9", 171.560, 25.000], ["M9", 171.560, 28.200], ["M9", 171.560, 71.800], ["M9", 171.560, 75.000], ["M9", 171.560, 78.200], ["M9", 171.560, 121.800], ["M9", 171.560, 125.000], ["M9", 171.560, 128.200], ["M9", 171.560, 171.800], ["M9", 171.560, 175.000], ["M9", 171.560, 178.200], ["M9", 171.560, 221.800], ["M9", 171.560, 225.000], ["M9", 171.560, 228.200], ["M9", 171.560, 271.800], ["M9", 171.560, 275.000], ["M9", 171.560, 278.200], ["M9", 171.560, 321.800], ["M9", 171.560, 325.000], ["M9", 171.560, 328.200], ["M9", 225.560, 21.800], ["M9", 225.560, 25.000], ["M9", 225.560, 28.200], ["M9", 225.560, 71.800], ["M9", 225.560, 75.000], ["M9", 225.560, 78.200], ["M9", 225.560, 121.800], ["M9", 225.560, 125.000], ["M9", 225.560, 128.200], ["M9", 225.560, 171.800], ["M9", 225.560, 175.000], ["M9", 225.560, 178.200], ["M9", 225.560, 221.800], ["M9", 225.560, 225.000], ["M9", 225.560, 228.200], ["M9", 225.560, 271.800], ["M9", 225.560, 275.000], ["M9", 225.560, 278.200], ["M9", 225.560, 321.800], ["M9", 225.560, 325.000], ["M9", 225.560, 328.200], ["M9", 279.560, 21.800], ["M9", 279.560, 25.000], ["M9", 279.560, 28.200], ["M9", 268.760, 21.800], ["M9", 268.760, 25.000], ["M9", 268.760, 28.200], ["M9", 279.560, 71.800], ["M9", 279.560, 75.000], ["M9", 279.560, 78.200], ["M9", 268.760, 71.800], ["M9", 268.760, 75.000], ["M9", 268.760, 78.200], ["M9", 279.560, 121.800], ["M9", 279.560, 125.000], ["M9", 279.560, 128.200], ["M9", 268.760, 121.800], ["M9", 268.760, 125.000], ["M9", 268.760, 128.200], ["M9", 279.560, 171.800], ["M9", 279.560, 175.000], ["M9", 279.560, 178.200], ["M9", 268.760, 171.800], ["M9", 268.760, 175.000], ["M9", 268.760, 178.200], ["M9", 279.560, 221.800], ["M9", 279.560, 225.000], ["M9", 279.560, 228.200], ["M9", 268.760, 221.800], ["M9", 268.760, 225.000], ["M9", 268.760, 228.200], ["M9", 279.560, 271.800], ["M9", 279.560, 275.000], ["M9", 279.560, 278.200], ["M9", 268.760, 271.800], ["M9", 268.760, 275.000], ["M9", 268.760, 278.200], ["M9", 279.560, 321.800], ["M9", 279.560, 325.000], ["M9", 279.560, 328.200], ["M9", 268.760, 321.800], ["M9", 268.760, 325.000], ["M9", 268.760, 328.200], ["M9", 322.760, 21.800], ["M9", 322.760, 25.000], ["M9", 322.760, 28.200], ["M9", 322.760, 71.800], ["M9", 322.760, 75.000], ["M9", 322.760, 78.200], ["M9", 322.760, 121.800], ["M9", 322.760, 125.000], ["M9", 322.760, 128.200], ["M9", 322.760, 171.800], ["M9", 322.760, 175.000], ["M9", 322.760, 178.200], ["M9", 322.760, 221.800], ["M9", 322.760, 225.000], ["M9", 322.760, 228.200], ["M9", 322.760, 271.800], ["M9", 322.760, 275.000], ["M9", 322.760, 278.200], ["M9", 322.760, 321.800], ["M9", 322.760, 325.000], ["M9", 322.760, 328.200], ["M9", 376.760, 21.800], ["M9", 376.760, 25.000], ["M9", 376.760, 28.200], ["M9", 376.760, 71.800], ["M9", 376.760, 75.000], ["M9", 376.760, 78.200], ["M9", 376.760, 121.800], ["M9", 376.760, 125.000], ["M9", 376.760, 128.200], ["M9", 376.760, 171.800], ["M9", 376.760, 175.000], ["M9", 376.760, 178.200], ["M9", 376.760, 221.800], ["M9", 376.760, 225.000], ["M9", 376.760, 228.200], ["M9", 376.760, 271.800], ["M9", 376.760, 275.000], ["M9", 376.760, 278.200], ["M9", 376.760, 321.800], ["M9", 376.760, 325.000], ["M9", 376.760, 328.200], ["M9", 430.760, 21.800], ["M9", 430.760, 25.000], ["M9", 430.760, 28.200], ["M9", 419.960, 21.800], ["M9", 419.960, 25.000], ["M9", 419.960, 28.200], ["M9", 430.760, 71.800], ["M9", 430.760, 75.000], ["M9", 430.760, 78.200], ["M9", 419.960, 71.800], ["M9", 419.960, 75.000], ["M9", 419.960, 78.200], ["M9", 430.760, 121.800], ["M9", 430.760, 125.000], ["M9", 430.760, 128.200], ["M9", 419.960, 121.800], ["M9", 419.960, 125.000], ["M9", 419.960, 128.200], ["M9", 430.760, 171.800], ["M9", 430.760, 175.000], ["M9", 430.760, 178.200], ["M9", 419.960, 171.800], ["M9", 419.960, 175.000], ["M9", 419.960, 178.200], ["M9", 430.760, 221.800], ["M9", 430.760, 225.000], ["M9", 430.760, 228.200], ["M9", 419.960, 221.800], ["M9", 419.960, 225.000], ["M9", 419.960, 228.200], ["M9", 430.760, 271.800], ["M9", 430.760, 275.000], ["M9", 430.760, 278.200], ["M9", 419.960, 271.800], ["M9", 419.960, 275.000], ["M9", 419.960, 278.200], ["M9", 430.760, 321.800], ["M9", 430.760, 325.000], ["M9", 430.760, 328.200], ["M9", 419.960, 321.800], ["M9", 419.960, 325.000], ["M9", 419.960, 328.200], ["M9", 473.960, 21.800], ["M9", 473.960, 25.000], ["M9", 473.960, 28.200], ["M9", 473.960, 71.800], ["M9", 473.960, 75.000], ["M9", 473.960, 78.200], ["M9", 473.960, 121.800], ["M9", 473.960, 125.000], ["M9", 473.960, 128.200], ["M9", 473.960, 171.800], ["M9", 473.960, 175.000], ["M9", 473.960, 178.200], ["M9", 473.960, 221.800], ["M9", 473.960, 225.000], ["M9", 473.960, 228.200], ["M9", 473.960, 271.800], ["M9", 473.960, 275.000], ["M9", 473.960, 278.200], ["M9", 473.960, 321.800], ["M9", 473.960, 325.000], ["M9", 473.960, 328.200]]
sources.VSS = [["M9", 47.360, 46.800], ["M9", 47.360, 50.000], ["M9", 47.360, 53.200], ["M9", 47.360, 96.800], ["M9", 47.360, 100.000], ["M9", 47.360, 103.200], ["M9", 47.360, 146.800], ["M9", 47.360, 150.000], ["M9", 47.360, 153.200], ["M9", 47.360, 196.800], ["M9", 47.360, 200.000], ["M9", 47.360, 203.200], ["M9", 47.360, 246.800], ["M9", 47.360, 250.000], ["M9", 47.360, 253.200], ["M9", 47.360, 296.800], ["M9", 47.360, 300.000], ["M9", 47.360, 303.200], ["M9", 101.360, 46.800], ["M9", 101.360, 50.000], ["M9", 101.360, 53.200], ["M9", 101.360, 96.800], ["M9", 101.360, 100.000], ["M9", 101.360, 103.200], ["M9", 101.360, 146.800], ["M9", 101.360, 150.000], ["M9", 101.360, 153.200], ["M9", 101.360, 196.800], ["M9", 101.360, 200.000], ["M9", 101.360, 203.200], ["M9", 101.360, 246.800], ["M9", 101.360, 250.000], ["M9", 101.360, 253.200], ["M9", 101.360, 296.800], ["M9", 101.360, 300.000], ["M9", 101.360, 303.200], ["M9", 155.360, 46.800], ["M9", 155.360, 50.000], ["M9", 155.360, 53.200], ["M9", 144.560, 46.800], ["M9", 144.560, 50.000], ["M9", 144.560, 53.200], ["M9", 155.360, 96.800], ["M9", 155.360, 100.000], ["M9", 155.360, 103.200], ["M9", 144.560, 96.800], ["M9", 144.560, 100.000], ["M9", 144.560, 103.200], ["M9", 155.360, 146.800], ["M9", 155.360, 150.000], ["M9", 155.360, 153.200], ["M9", 144.560, 146.800], ["M9", 144.560, 150.000], ["M9", 144.560, 153.200], ["M9", 155.360, 196.800], ["M9", 155.360, 200.000], ["M9", 155.360, 203.200], ["M9", 144.560, 196.800], ["M9", 144.560, 200.000], ["M9", 144.560, 203.200], ["M9", 155.360, 246.800], ["M9", 155.360, 250.000], ["M9", 155.360, 253.200], ["M9", 144.560, 246.800], ["M9", 144.560, 250.000], ["M9", 144.560, 253.200], ["M9", 155.360, 296.800], ["M9", 155.360, 300.000], ["M9", 155.360, 303.200], ["M9", 144.560, 296.800], ["M9", 144.560, 300.000], ["M9", 144.560, 303.200], ["M9", 198.560, 46.800], ["M9", 198.560, 50.000], ["M9", 198.560, 53.200], ["M9", 198.560, 96.800], ["M9", 198.560, 100.000], ["M9", 198.560, 103.200], ["M9", 198.560, 146.800], ["M9", 198.560, 150.000], ["M9", 198.560, 153.200], ["M9", 198.560, 196.800], ["M9", 198.560, 200.000], ["M9", 198.560, 203.200], ["M9", 198.560, 246.800], ["M9", 198.560, 250.000], ["M9", 198.560, 253.200], ["M9", 198.560, 296.800], ["M9", 198.560, 300.000], ["M9", 198.560, 303.200], ["M9", 252.560, 46.800], ["M9", 252.560, 50.000], ["M9", 252.560, 53.200], ["M9", 252.560, 96.800], ["M9", 252.560, 100.000], ["M9", 252.560, 103.200], ["M9", 252.560, 146.800], ["M9", 252.560, 150.000], ["M9", 252.560, 153.200], ["M9", 252.560, 196.800], ["M9", 252.560, 200.000], ["M9", 252.560, 203.200], ["M9", 252.560, 246.800], ["M9", 252.560, 250.000], ["M9", 252.560, 253.200], ["M9", 252.560, 296.800], ["M9", 252.560, 300.000], ["M9", 252.560, 303.200], ["M9", 306.560, 46.800], ["M9", 306.560, 50.000], ["M9", 306.560, 53.200], ["M9", 295.760, 46.800], ["M9", 295.760, 50.000], ["M9", 295.760, 53.200], ["M9", 306.560, 96.800], ["M9", 306.560, 100.000], ["M9", 306.560, 103.200], ["M9", 295.760, 96.800], ["M9", 295.760, 100.000], ["M9", 295.760, 103.200], ["M9", 306.560, 146.800], ["M9", 306.560, 150.000], ["M9", 306.560, 153.200], ["M9", 295.760, 146.800], ["M9", 295.760, 150.000], ["M9", 295.760, 153.200], ["M9", 306.560, 196.800], ["M9", 306.560, 200.000], ["M9", 306.560, 203.200], ["M9", 295.760, 196.800], ["M9", 295.760, 200.000], ["M9", 295.760, 203.200], ["M9", 306.560, 246.800], ["M9", 306.560, 250.000], ["M9", 306.560, 253.200], ["M9", 295.760, 246.800], ["M9", 295.760, 250.000], ["M9", 295.760, 253.200], ["M9", 306.560, 296.800], ["M9", 306.560, 300.000], ["M9", 306.560, 303.200], ["M9", 295.760, 296.800], ["M9", 295.760, 300.000], ["M9", 295.760, 303.200], ["M9", 349.760, 46.800], ["M9", 349.760, 50.000], ["M9", 349.760, 53.200], ["M9", 349.760, 96.800], ["M9", 349.760, 100.000], ["M9", 349.760, 103.200], ["M9", 349.760, 146.800], ["M9", 349.760, 150.000], ["M9", 349.760, 153.200], ["M9", 349.760, 196.800], ["M9", 349.760, 200.000], ["M9", 349.760, 203.200], ["M9", 349.760, 246.800], ["M9", 349.760, 250.000], ["M9", 349.760, 253.200], ["M9", 349.760, 296.800], ["M9", 349.760, 300.000], ["M9", 349.760, 303.200], ["M9", 403.760, 46.800], ["M9", 403.760, 50.000], ["M9", 403.760, 53.200], ["M9", 392.960, 46.800], ["M9", 392.960, 50.000], ["M9", 392.960, 53.200], ["M9", 403.760, 96.800], ["M9", 403.760, 100.000], ["M9", 403.760, 103.200], ["M9", 392.960, 96.800], ["M9", 392.960, 100.000], ["M9", 392.960, 103.200], ["M9", 403.760, 146.800], ["M9", 403.760, 150.000], ["M9", 403.760, 153.200], ["M9", 392.960, 146.800], ["M9", 392.960, 150.000], ["M9", 392.960, 153.200], ["M9", 403.760, 196.800], ["M9", 403.760, 200.000], ["M9", 403.760, 203.200], ["M9", 392.960, 196.800], ["M9", 392.960, 200.000], ["M9", 392.960, 203.200], ["M9", 403.760, 246.800], ["M9", 403.760, 250.000], ["M9", 403.760, 253.200], ["M9", 392.960, 246.800], ["M9", 392.960, 250.000], ["M9", 392.960, 253.200], ["M9", 403.760, 296.800], ["M9", 403.760, 300.000], ["M9", 403.760, 303.200], ["M9", 392.960, 296.800], ["M9", 392.960, 300.000], ["M9", 392.960, 303.200], ["M9", 446.960, 46.800], ["M9", 446.960, 50.000], ["M9", 446.960, 53.200], ["M9", 446.960, 96.800], ["M9", 446.960, 100.000], ["M9", 446.960, 103.200], ["M9", 446.960, 146.800], ["M9", 446.960, 150.000], ["M9", 446.960, 153.200], ["M9", 446.960, 196.800], ["M9", 446.960, 200.000], ["M9", 446.960, 203.200], ["M9", 446.960, 246.800], ["M9", 446.960, 250.000], ["M9", 446.960, 253.200], ["M9", 446.960, 296.800], ["M9", 446.960, 300.000], ["M9", 446.960, 303.200], ["M9", 500.960, 46.800], ["M9", 500.960, 50.000], ["M9", 500.960, 53.200], ["M9", 500.960, 96.800], ["M9", 500.960, 100.000], ["M9", 500.960, 103.200], ["M9", 500.960, 146.800], ["M9", 500.960, 150.000], ["M9", 500.960, 153.200], ["M9", 500.960, 196.800], ["M9", 500.960, 200.000], ["M9", 500.960, 203.200], ["M9", 500.960, 246.800], ["M9", 500.960, 250.000], ["M9", 500.960, 253.200], ["M9", 500.960, 296.800], ["M9", 500.960, 300.000], ["M9", 500.960, 303.200]]
