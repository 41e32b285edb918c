include = "signoff/srch_eco1.limits.toml"
design = "designs/srch_eco1.json"
patience = 4

[files]
synth = "build/eco1/srch/results/ihp-sg13g2/srch/base/1_2_yosys.v"
odb = "build/srch/results/ihp-sg13g2/srch/eco1/6_final.odb"
gds = "build/srch/results/ihp-sg13g2/srch/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/srch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/srch_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched onto the declared scan ports by the flow, after synthesis"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cross_req", "u_regs.cross_ack"]
stages = 3
gated_by = ["u_regs.u_fabric_ready_sync.g_stage[1].u_flop", "u_ahb.u_core_ready_sync.g_stage[1].u_flop"]
reason = "request and acknowledge toggles of the register crossing, three flops each, cleared synchronously while the other domain is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_core"]
reason = "interrupt level from the core, two flops into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cross_write", "u_ahb.cross_wdata", "u_ahb.cross_addr"]
reason = "address and data held by the AHB slave while its request toggle is open, taken by the core only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_rdata"]
reason = "read data held by the core while its acknowledge toggle is open, sampled by the AHB slave only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_first", "u_core_reset.u_second"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_regs.u_fabric_ready_sync.g_stage[*].u_flop"]
reason = "fabric reset seen in the core through a two-flop synchronizer, used as the synchronous clear of the core end of the crossing"

[[crossing]]
scheme = "reset"
from = ["u_regs.ready_delay[15]"]
reason = "the core's ready state, held low for 16 cycles after its reset, seen in hclk through a two-flop synchronizer as the clear of the fabric end"

# structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ are served alike, and IDLE and BUSY alike, so only htrans[1] decides"

[[extra_bench]]
top = "srch_tb"
files = ["build/eco1/src/tb/srch_tb.sv"]
defines = { SRCH_LANES = "32" }
plusargs = ["+test=smoke"]

[[extra_bench]]
top = "srch_tb"
files = ["build/eco1/src/tb/srch_tb.sv"]
defines = { SRCH_LANES = "40" }
plusargs = ["+test=smoke"]

[power]
workload = "test=workload"
# The chip joins the TopMetal1 straps from TopMetal2 at points not known yet.
# Each strap is fed only at its two ends, as a ring at the north and south
# edges would feed it, which gives more drop than any TopMetal2 strap that
# crosses the block. The straps stand 75.6 um apart, VSS from x = 23.68 and
# VDD from x = 61.48 um.
sources.VDD = [
  ["TopMetal1", 61.48, 12.0], ["TopMetal1", 61.48, 1435.5], ["TopMetal1", 137.08, 12.0],
  ["TopMetal1", 137.08, 1435.5], ["TopMetal1", 212.68, 12.0], ["TopMetal1", 212.68, 1435.5],
  ["TopMetal1", 288.28, 12.0], ["TopMetal1", 288.28, 1435.5], ["TopMetal1", 363.88, 12.0],
  ["TopMetal1", 363.88, 1435.5], ["TopMetal1", 439.48, 12.0], ["TopMetal1", 439.48, 1435.5],
  ["TopMetal1", 515.08, 12.0], ["TopMetal1", 515.08, 1435.5], ["TopMetal1", 590.68, 12.0],
  ["TopMetal1", 590.68, 1435.5], ["TopMetal1", 666.28, 12.0], ["TopMetal1", 666.28, 1435.5],
  ["TopMetal1", 741.88, 12.0], ["TopMetal1", 741.88, 1435.5], ["TopMetal1", 817.48, 12.0],
  ["TopMetal1", 817.48, 1435.5], ["TopMetal1", 893.08, 12.0], ["TopMetal1", 893.08, 1435.5],
  ["TopMetal1", 968.68, 12.0], ["TopMetal1", 968.68, 1435.5], ["TopMetal1", 1044.28, 12.0],
  ["TopMetal1", 1044.28, 1435.5], ["TopMetal1", 1119.88, 12.0], ["TopMetal1", 1119.88, 1435.5],
  ["TopMetal1", 1195.48, 12.0], ["TopMetal1", 1195.48, 1435.5], ["TopMetal1", 1271.08, 12.0],
  ["TopMetal1", 1271.08, 1435.5], ["TopMetal1", 1346.68, 12.0], ["TopMetal1", 1346.68, 1435.5],
  ["TopMetal1", 1422.28, 12.0], ["TopMetal1", 1422.28, 1435.5], ["TopMetal1", 1497.88, 12.0],
  ["TopMetal1", 1497.88, 1435.5], ["TopMetal1", 1573.48, 12.0], ["TopMetal1", 1573.48, 1435.5],
  ["TopMetal1", 1649.08, 12.0], ["TopMetal1", 1649.08, 1435.5], ["TopMetal1", 1724.68, 12.0],
  ["TopMetal1", 1724.68, 1435.5], ["TopMetal1", 1800.28, 12.0], ["TopMetal1", 1800.28, 1435.5],
  ["TopMetal1", 1875.88, 12.0], ["TopMetal1", 1875.88, 1435.5], ["TopMetal1", 1951.48, 12.0],
  ["TopMetal1", 1951.48, 1435.5], ["TopMetal1", 2027.08, 12.0], ["TopMetal1", 2027.08, 1435.5],
  ["TopMetal1", 2102.68, 12.0], ["TopMetal1", 2102.68, 1435.5], ["TopMetal1", 2178.28, 12.0],
  ["TopMetal1", 2178.28, 1435.5], ["TopMetal1", 2253.88, 12.0], ["TopMetal1", 2253.88, 1435.5]
]
sources.VSS = [
  ["TopMetal1", 23.68, 12.0], ["TopMetal1", 23.68, 1435.5], ["TopMetal1", 99.28, 12.0],
  ["TopMetal1", 99.28, 1435.5], ["TopMetal1", 174.88, 12.0], ["TopMetal1", 174.88, 1435.5],
  ["TopMetal1", 250.48, 12.0], ["TopMetal1", 250.48, 1435.5], ["TopMetal1", 326.08, 12.0],
  ["TopMetal1", 326.08, 1435.5], ["TopMetal1", 401.68, 12.0], ["TopMetal1", 401.68, 1435.5],
  ["TopMetal1", 477.28, 12.0], ["TopMetal1", 477.28, 1435.5], ["TopMetal1", 552.88, 12.0],
  ["TopMetal1", 552.88, 1435.5], ["TopMetal1", 628.48, 12.0], ["TopMetal1", 628.48, 1435.5],
  ["TopMetal1", 704.08, 12.0], ["TopMetal1", 704.08, 1435.5], ["TopMetal1", 779.68, 12.0],
  ["TopMetal1", 779.68, 1435.5], ["TopMetal1", 855.28, 12.0], ["TopMetal1", 855.28, 1435.5],
  ["TopMetal1", 930.88, 12.0], ["TopMetal1", 930.88, 1435.5], ["TopMetal1", 1006.48, 12.0],
  ["TopMetal1", 1006.48, 1435.5], ["TopMetal1", 1082.08, 12.0], ["TopMetal1", 1082.08, 1435.5],
  ["TopMetal1", 1157.68, 12.0], ["TopMetal1", 1157.68, 1435.5], ["TopMetal1", 1233.28, 12.0],
  ["TopMetal1", 1233.28, 1435.5], ["TopMetal1", 1308.88, 12.0], ["TopMetal1", 1308.88, 1435.5],
  ["TopMetal1", 1384.48, 12.0], ["TopMetal1", 1384.48, 1435.5], ["TopMetal1", 1460.08, 12.0],
  ["TopMetal1", 1460.08, 1435.5], ["TopMetal1", 1535.68, 12.0], ["TopMetal1", 1535.68, 1435.5],
  ["TopMetal1", 1611.28, 12.0], ["TopMetal1", 1611.28, 1435.5], ["TopMetal1", 1686.88, 12.0],
  ["TopMetal1", 1686.88, 1435.5], ["TopMetal1", 1762.48, 12.0], ["TopMetal1", 1762.48, 1435.5],
  ["TopMetal1", 1838.08, 12.0], ["TopMetal1", 1838.08, 1435.5], ["TopMetal1", 1913.68, 12.0],
  ["TopMetal1", 1913.68, 1435.5], ["TopMetal1", 1989.28, 12.0], ["TopMetal1", 1989.28, 1435.5],
  ["TopMetal1", 2064.88, 12.0], ["TopMetal1", 2064.88, 1435.5], ["TopMetal1", 2140.48, 12.0],
  ["TopMetal1", 2140.48, 1435.5], ["TopMetal1", 2216.08, 12.0], ["TopMetal1", 2216.08, 1435.5]
]

# The kit's extra rules take over an hour on a core of 3.2 mm2 and are left
# out, as at a release of a design of over 10,000 cells. Metal density is
# left to the chip's fill.
[decks]
extra_rules = false

# outline fixed at RTL freeze: 1.6:1 at 52% starting utilization
[[goal]]
figure = "core_width_um"
min = 2277.59
max = 2277.61

[[goal]]
figure = "core_height_um"
min = 1425.05
max = 1425.07

[[goal]]
figure = "die_width_um"
min = 2297.75
max = 2297.77

[[goal]]
figure = "die_height_um"
min = 1447.73
max = 1447.75

# the ECO against the routed database of release 1.0
[frozen]
start = "build/srch/results/ihp-sg13g2/srch/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the start cells in the fan-in cones of the changed registers (the read multiplexer of u_regs, the address decode and crossing registers' inputs of u_ahb, and the buffers and diodes on their nets) that drive nothing once the patched netlist's cones are copied in, swept by the patch step of the ECO (make eco1)"
# The names are those that the patch step removed, in its report
# eco1_removed.txt, written here by scripts/frozen_except.py with
# --skip ANTENNA_83: that diode of release 1.0 sat on a swept net and went
# with it, and the check does not count it as a change (in run U8 it
# reported the name as matching no change). The list is that of run U9's
# patch step, which keeps the input buffers and hold delay cells of
# haddr[2] and haddr[3] that U8's swept.
# begin: generated by scripts/frozen_except.py
except = [
  "u_ahb._278_", "u_ahb._279_", "u_ahb._280_", "u_ahb._281_", "u_ahb._282_",
  "u_ahb._283_", "u_ahb._284_", "u_ahb._285_", "u_ahb._286_", "u_ahb._287_",
  "u_ahb._288_", "u_ahb._289_", "u_ahb._290_", "u_ahb._291_", "u_ahb._292_",
  "u_ahb._293_", "u_ahb._294_", "u_ahb._295_", "u_ahb._296_", "u_ahb._297_",
  "u_ahb._298_", "u_ahb._299_", "u_ahb._300_", "u_ahb._301_", "u_ahb._302_",
  "u_ahb._303_", "u_ahb._304_", "u_ahb._306_", "u_ahb._307_", "u_ahb._308_",
  "u_ahb._309_", "u_ahb._311_", "u_ahb._312_", "u_ahb._313_", "u_ahb._314_",
  "u_ahb._315_", "u_ahb._316_", "u_ahb._317_", "u_ahb._319_", "u_ahb._320_",
  "u_ahb._321_", "u_ahb._322_", "u_ahb._323_", "u_ahb._324_", "u_ahb._325_",
  "u_ahb._326_", "u_ahb._327_", "u_ahb._328_", "u_ahb._330_", "u_ahb._331_",
  "u_ahb._335_", "u_ahb._336_", "u_ahb._337_", "u_ahb._338_", "u_ahb._339_",
  "u_ahb._342_", "u_ahb._343_", "u_ahb._344_", "u_ahb._345_", "u_ahb._348_",
  "u_ahb._349_", "u_ahb._350_", "u_ahb._351_", "u_ahb._352_", "u_ahb._353_",
  "u_ahb._354_", "u_ahb._355_", "u_ahb._356_", "u_ahb._357_", "u_ahb._358_",
  "u_ahb._359_", "u_ahb._360_", "u_ahb.place21535", "u_ahb.place21536",
  "u_regs._2086_", "u_regs._2096_", "u_regs._2097_", "u_regs._2098_",
  "u_regs._2099_", "u_regs._2103_", "u_regs._2106_", "u_regs._2108_",
  "u_regs._2109_", "u_regs._2111_", "u_regs._2114_", "u_regs._2115_",
  "u_regs._2116_", "u_regs._2118_", "u_regs._2119_", "u_regs._2121_",
  "u_regs._2123_", "u_regs._2124_", "u_regs._2125_", "u_regs._2127_",
  "u_regs._2128_", "u_regs._2129_", "u_regs._2130_", "u_regs._2133_",
  "u_regs._2134_", "u_regs._2135_", "u_regs._2136_", "u_regs._2137_",
  "u_regs._2138_", "u_regs._2139_", "u_regs._2140_", "u_regs._2141_",
  "u_regs._2142_", "u_regs._2143_", "u_regs._2144_", "u_regs._2145_",
  "u_regs._2146_", "u_regs._2148_", "u_regs._2149_", "u_regs._2150_",
  "u_regs._2151_", "u_regs._2152_", "u_regs._2153_", "u_regs._2154_",
  "u_regs._2155_", "u_regs._2156_", "u_regs._2157_", "u_regs._2158_",
  "u_regs._2159_", "u_regs._2160_", "u_regs._2161_", "u_regs._2162_",
  "u_regs._2163_", "u_regs._2164_", "u_regs._2166_", "u_regs._2167_",
  "u_regs._2168_", "u_regs._2170_", "u_regs._2171_", "u_regs._2172_",
  "u_regs._2173_", "u_regs._2174_", "u_regs._2175_", "u_regs._2176_",
  "u_regs._2177_", "u_regs._2178_", "u_regs._2179_", "u_regs._2180_",
  "u_regs._2181_", "u_regs._2182_", "u_regs._2183_", "u_regs._2184_",
  "u_regs._2185_", "u_regs._2191_", "u_regs._2193_", "u_regs._2194_",
  "u_regs._2195_", "u_regs._2196_", "u_regs._2197_", "u_regs._2198_",
  "u_regs._2199_", "u_regs._2200_", "u_regs._2201_", "u_regs._2202_",
  "u_regs._2203_", "u_regs._2205_", "u_regs._2206_", "u_regs._2208_",
  "u_regs._2209_", "u_regs._2210_", "u_regs._2211_", "u_regs._2212_",
  "u_regs._2213_", "u_regs._2214_", "u_regs._2215_", "u_regs._2216_",
  "u_regs._2217_", "u_regs._2218_", "u_regs._2219_", "u_regs._2220_",
  "u_regs._2221_", "u_regs._2222_", "u_regs._2223_", "u_regs._2224_",
  "u_regs._2225_", "u_regs._2226_", "u_regs._2227_", "u_regs._2228_",
  "u_regs._2230_", "u_regs._2231_", "u_regs._2232_", "u_regs._2233_",
  "u_regs._2234_", "u_regs._2235_", "u_regs._2236_", "u_regs._2237_",
  "u_regs._2238_", "u_regs._2239_", "u_regs._2240_", "u_regs._2242_",
  "u_regs._2243_", "u_regs._2244_", "u_regs._2245_", "u_regs._2246_",
  "u_regs._2247_", "u_regs._2248_", "u_regs._2249_", "u_regs._2250_",
  "u_regs._2251_", "u_regs._2252_", "u_regs._2254_", "u_regs._2255_",
  "u_regs._2256_", "u_regs._2257_", "u_regs._2259_", "u_regs._2260_",
  "u_regs._2261_", "u_regs._2262_", "u_regs._2263_", "u_regs._2264_",
  "u_regs._2265_", "u_regs._2266_", "u_regs._2267_", "u_regs._2268_",
  "u_regs._2269_", "u_regs._2270_", "u_regs._2271_", "u_regs._2272_",
  "u_regs._2273_", "u_regs._2274_", "u_regs._2275_", "u_regs._2276_",
  "u_regs._2277_", "u_regs._2278_", "u_regs._2279_", "u_regs._2280_",
  "u_regs._2281_", "u_regs._2282_", "u_regs._2283_", "u_regs._2284_",
  "u_regs._2285_", "u_regs._2286_", "u_regs._2287_", "u_regs._2288_",
  "u_regs._2289_", "u_regs._2290_", "u_regs._2291_", "u_regs._2292_",
  "u_regs._2293_", "u_regs._2294_", "u_regs._2295_", "u_regs._2296_",
  "u_regs._2297_", "u_regs._2298_", "u_regs._2299_", "u_regs._2300_",
  "u_regs._2301_", "u_regs._2303_", "u_regs._2304_", "u_regs._2305_",
  "u_regs._2307_", "u_regs._2308_", "u_regs._2309_", "u_regs._2312_",
  "u_regs._2313_", "u_regs._2314_", "u_regs._2315_", "u_regs._2316_",
  "u_regs._2317_", "u_regs._2318_", "u_regs._2319_", "u_regs._2320_",
  "u_regs._2322_", "u_regs._2323_", "u_regs._2324_", "u_regs._2325_",
  "u_regs._2326_", "u_regs._2327_", "u_regs._2328_", "u_regs._2329_",
  "u_regs._2331_", "u_regs._2332_", "u_regs._2333_", "u_regs._2334_",
  "u_regs._2335_", "u_regs._2336_", "u_regs._2337_", "u_regs._2338_",
  "u_regs._2339_", "u_regs._2340_", "u_regs._2341_", "u_regs._2343_",
  "u_regs._2344_", "u_regs._2345_", "u_regs._2346_", "u_regs._2347_",
  "u_regs._2348_", "u_regs._2349_", "u_regs._2350_", "u_regs._2351_",
  "u_regs._2352_", "u_regs._2353_", "u_regs._2354_", "u_regs._2355_",
  "u_regs._2356_", "u_regs._2357_", "u_regs._2358_", "u_regs._2359_",
  "u_regs._2361_", "u_regs._2362_", "u_regs._2363_", "u_regs._2364_",
  "u_regs._2365_", "u_regs._2366_", "u_regs._2367_", "u_regs._2368_",
  "u_regs._2369_", "u_regs._2370_", "u_regs._2372_", "u_regs._2373_",
  "u_regs._2374_", "u_regs._2375_", "u_regs._2376_", "u_regs._2377_",
  "u_regs._2378_", "u_regs._2379_", "u_regs._2381_", "u_regs._2382_",
  "u_regs._2383_", "u_regs._2384_", "u_regs._2385_", "u_regs._2386_",
  "u_regs._2387_", "u_regs._2389_", "u_regs._2390_", "u_regs._2391_",
  "u_regs._2393_", "u_regs._2394_", "u_regs._2395_", "u_regs._2396_",
  "u_regs._2397_", "u_regs._2398_", "u_regs._2399_", "u_regs._2400_",
  "u_regs._2401_", "u_regs._2402_", "u_regs._2403_", "u_regs._2404_",
  "u_regs._2405_", "u_regs._2406_", "u_regs._2407_", "u_regs._2408_",
  "u_regs._2409_", "u_regs._2410_", "u_regs._2411_", "u_regs._2412_",
  "u_regs._2413_", "u_regs._2414_", "u_regs._2415_", "u_regs._2416_",
  "u_regs._2417_", "u_regs._2418_", "u_regs._2419_", "u_regs._2420_",
  "u_regs._2421_", "u_regs._2424_", "u_regs._2425_", "u_regs._2426_",
  "u_regs._2427_", "u_regs._2428_", "u_regs._2429_", "u_regs._2430_",
  "u_regs._2431_", "u_regs._2432_", "u_regs._2433_", "u_regs._2434_",
  "u_regs._2435_", "u_regs._2436_", "u_regs._2437_", "u_regs._2438_",
  "u_regs._2439_", "u_regs._2440_", "u_regs._2441_", "u_regs._2442_",
  "u_regs._2443_", "u_regs._2444_", "u_regs._2445_", "u_regs._2446_",
  "u_regs._2447_", "u_regs._2448_", "u_regs._2449_", "u_regs._2450_",
  "u_regs._2451_", "u_regs._2452_", "u_regs._2453_", "u_regs._2454_",
  "u_regs._2455_", "u_regs._2456_", "u_regs._2457_", "u_regs._2458_",
  "u_regs._2459_", "u_regs._2460_", "u_regs._2461_", "u_regs._2462_",
  "u_regs._2463_", "u_regs._2464_", "u_regs._2465_", "u_regs._2466_",
  "u_regs._2467_", "u_regs._2468_", "u_regs._2469_", "u_regs._2470_",
  "u_regs._2471_", "u_regs._2472_", "u_regs._2473_", "u_regs._2474_",
  "u_regs._2475_", "u_regs._2476_", "u_regs._2477_", "u_regs._2480_",
  "u_regs._2481_", "u_regs._2482_", "u_regs._2483_", "u_regs._2484_",
  "u_regs._2485_", "u_regs._2486_", "u_regs._2487_", "u_regs._2488_",
  "u_regs._2489_", "u_regs._2490_", "u_regs._2491_", "u_regs._2492_",
  "u_regs._2493_", "u_regs._2494_", "u_regs._2495_", "u_regs._2496_",
  "u_regs._2497_", "u_regs._2498_", "u_regs._2499_", "u_regs._2500_",
  "u_regs._2501_", "u_regs._2502_", "u_regs._2503_", "u_regs._2506_",
  "u_regs._2507_", "u_regs._2508_", "u_regs._2509_", "u_regs._2510_",
  "u_regs._2511_", "u_regs._2512_", "u_regs._2513_", "u_regs._2514_",
  "u_regs._2515_", "u_regs._2516_", "u_regs._2517_", "u_regs._2518_",
  "u_regs._2519_", "u_regs._2520_", "u_regs._2521_", "u_regs._2522_",
  "u_regs._2523_", "u_regs._2524_", "u_regs._2525_", "u_regs._2526_",
  "u_regs._2527_", "u_regs._2528_", "u_regs._2529_", "u_regs._2530_",
  "u_regs._2531_", "u_regs._2532_", "u_regs._2533_", "u_regs._2534_",
  "u_regs._2535_", "u_regs._2536_", "u_regs._2537_", "u_regs._2538_",
  "u_regs._2539_", "u_regs._2540_", "u_regs._2541_", "u_regs._2542_",
  "u_regs._2543_", "u_regs._2544_", "u_regs._2545_", "u_regs._2546_",
  "u_regs._2547_", "u_regs._2598_", "u_regs._2599_", "u_regs._2600_",
  "u_regs._2601_", "u_regs._2602_", "u_regs._2603_", "u_regs._2604_",
  "u_regs._2605_", "u_regs._2606_", "u_regs.place21548", "u_regs.place21549",
  "u_regs.place21550", "u_regs.place21551", "u_regs.place21617",
  "u_regs.place21618", "u_regs.place21619", "u_regs.place21620",
  "u_regs.place21621", "u_regs.place21622", "u_regs.place21623",
  "u_regs.place21624", "u_regs.place21625", "u_regs.place21626",
  "u_regs.place21627", "u_regs.place21628", "u_regs.place21681",
  "u_regs.place21682", "u_regs.place21683", "u_regs.place21684",
  "u_regs.place21685", "u_regs.place21686", "u_regs.place21687",
  "u_regs.place21688", "u_regs.place21689", "u_regs.place21690",
  "u_regs.place21691", "u_regs.place21692", "u_regs.place21693",
  "u_regs.place21694", "u_regs.place21695", "u_regs.place21696",
  "u_regs.place21697", "u_regs.place21698", "u_regs.place21699",
  "u_regs.place21700", "u_regs.place21701", "u_regs.place21702",
  "u_regs.place21703", "u_regs.place22417", "u_regs.place22418",
  "u_regs.place22419", "u_regs.place22420", "u_regs.place22747",
  "u_regs.place22748", "u_regs.place22752", "u_regs.place22753",
  "u_regs.place22754", "u_regs.place22755", "u_regs.place22766",
  "u_regs.place22767", "u_regs.place23613", "u_regs.place23614",
  "u_regs.place23615", "u_regs.place24311", "u_regs.place24312",
  "u_regs.place24580", "u_regs.place24584", "u_regs.place24587",
  "u_regs.place24798", "u_regs.place24799", "u_regs.place24878",
  "u_regs.place24881", "u_regs.place24901",
]
# end: generated by scripts/frozen_except.py

# The ECO's own targets. Each bound is the figure of the trial run U8 of
# the ECO script (1,208 cells added, 556 removed, 2,915 nets rerouted, as
# the frozen check counted them) with 10% of room, so that the check fails
# if a later change to the script grows the patch by more than a tenth.
[[goal]]
figure = "cells_added"
max = 1329

[[goal]]
figure = "cells_removed"
max = 612

[[goal]]
figure = "nets_rerouted"
max = 3207
