# Sign-off of release 1.4, the freeze ECO on the release 1.3 layout; the limits are the
# specification's. The release 1.3 configuration is not included, because its structure
# allowances list cfg_wdata[2] as unread, and the ECO reads it.
include = "signoff/weaver_dmvr.limits.toml"
design = "eco/design.json"
name = "weaver_dmvr-eco"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/weaver_dmvr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/weaver_dmvr_shift.sdc"]

# Power and IR drop on the 16x16 workload, the highest of the shape workloads in release 1.3.
[vars]
power_run = "test=workload"

[power]
mode = "func"
workload = "$power_run"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous and pass a two-stage synchronizer in their own domain"

# The specification budgets the scan ports only in shift. In func they carry
# no traffic (scan_en is held low), and we hold them to the north edge's
# 400 ps against their chain's clock so that they are not left unconstrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan; the RTL only reserves the ports"

# register port: the request level and the acknowledge cross by two-flop
# synchronizers, and the fields they qualify are held stable meanwhile
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request", "u_cfg_bridge.core_ack"]
reason = "four-phase handshake levels, each into a sync_2ff of the other domain"

# hold_wdata now has bit 2 as well, loaded with the other fields at a launch
[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.hold_we", "u_cfg_bridge.hold_addr", "u_cfg_bridge.hold_wdata"]
reason = "request fields, captured on cfg_clk before the request level is raised and held until the acknowledge falls; the core uses them only on the access pulse that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.core_rdata"]
reason = "read data, loaded on core_clk before the core acknowledge rises and held until the request falls; cfg_clk captures it on the synchronized acknowledge"

# structure
[[allow]]
what = "constant_output"
names = ["pred_data[60]", "pred_data[61]", "pred_data[62]", "pred_data[63]"]
reason = "reserved bits of the prediction beat, zero by the interface"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the writable registers use bits 0 to 2 only; the other write data bits are ignored by the interface"

[[allow]]
what = "unread_input"
names = ["cmd_data[89]", "cmd_data[90]", "cmd_data[91]", "cmd_data[92]", "cmd_data[93]", "cmd_data[94]", "cmd_data[95]"]
reason = "reserved bits of the CU command, zero by the interface"

# The ECO starts from a copy of the release 1.3 final DEF, kept apart from the
# ECO's own outputs. The two new flops join the clock tree and the placement,
# and the cells of the old cones that the ECO takes out leave the placement.
[frozen]
start = "build/eco/start.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
# written by scripts/eco_frozen_except.py from the ECO build (changed_registers.txt and
# removed_cells.txt): the two new flops, then the cone cells that the ECO removed
except = ["u_cfg_regs.freeze$_DFFE_PP_", "u_cfg_bridge.hold_wdata[2]$_DFFE_PP_", "rebuffer2620", "rebuffer2621", "rebuffer2622", "rebuffer2623", "rebuffer2624", "rebuffer2697", "rebuffer2698", "rebuffer2884", "rebuffer2885", "u_cfg_regs._0848_", "u_cfg_regs._0850_", "u_cfg_regs._0852_", "u_cfg_regs._0853_", "u_cfg_regs._0854_", "u_cfg_regs._0855_", "u_cfg_regs._0856_", "u_cfg_regs._0857_", "u_cfg_regs._0858_", "u_cfg_regs._0859_", "u_cfg_regs._0860_", "u_cfg_regs._0861_", "u_cfg_regs._0862_", "u_cfg_regs._0863_", "u_cfg_regs._0864_", "u_cfg_regs._0865_", "u_cfg_regs._0866_", "u_cfg_regs._0867_", "u_cfg_regs._0868_", "u_cfg_regs._0869_", "u_cfg_regs._0870_", "u_cfg_regs._0871_", "u_cfg_regs._0872_", "u_cfg_regs._0873_", "u_cfg_regs._0874_", "u_cfg_regs._0875_", "u_cfg_regs._0876_", "u_cfg_regs._0877_", "u_cfg_regs._0879_", "u_cfg_regs._0880_", "u_cfg_regs._0881_", "u_cfg_regs._0882_", "u_cfg_regs._0883_", "u_cfg_regs._0884_", "u_cfg_regs._0885_", "u_cfg_regs._0886_", "u_cfg_regs._0887_", "u_cfg_regs._0888_", "u_cfg_regs._0889_", "u_cfg_regs._0890_", "u_cfg_regs._0891_", "u_cfg_regs._0892_", "u_cfg_regs._0893_", "u_cfg_regs._0894_", "u_cfg_regs._0895_", "u_cfg_regs._0896_", "u_cfg_regs._0897_", "u_cfg_regs._0898_", "u_cfg_regs._0899_", "u_cfg_regs._0900_", "u_cfg_regs._0901_", "u_cfg_regs._0902_", "u_cfg_regs._0904_", "u_cfg_regs._0905_", "u_cfg_regs._0906_", "u_cfg_regs._0907_", "u_cfg_regs._0908_", "u_cfg_regs._0909_", "u_cfg_regs._0910_", "u_cfg_regs._0911_", "u_cfg_regs._0912_", "u_cfg_regs._0913_", "u_cfg_regs._0914_", "u_cfg_regs._0915_", "u_cfg_regs._0916_", "u_cfg_regs._0917_", "u_cfg_regs._0918_", "u_cfg_regs._0919_", "u_cfg_regs._0920_", "u_cfg_regs._0921_", "u_cfg_regs._0922_", "u_cfg_regs._0923_", "u_cfg_regs._0924_", "u_cfg_regs._0925_", "u_cfg_regs._0926_", "u_cfg_regs._0927_", "u_cfg_regs._0929_", "u_cfg_regs._0930_", "u_cfg_regs._0931_", "u_cfg_regs._0932_", "u_cfg_regs._0933_", "u_cfg_regs._0934_", "u_cfg_regs._0935_", "u_cfg_regs._0936_", "u_cfg_regs._0937_", "u_cfg_regs._0938_", "u_cfg_regs._0939_", "u_cfg_regs._0940_", "u_cfg_regs._0941_", "u_cfg_regs._0942_", "u_cfg_regs._0943_", "u_cfg_regs._0944_", "u_cfg_regs._0945_", "u_cfg_regs._0946_", "u_cfg_regs._0947_", "u_cfg_regs._0948_", "u_cfg_regs._0949_", "u_cfg_regs._0950_", "u_cfg_regs._0951_", "u_cfg_regs._0952_", "u_cfg_regs._0956_", "u_cfg_regs._0961_", "u_cfg_regs._0962_", "u_cfg_regs._0981_", "u_cfg_regs._0982_", "u_cfg_regs._0983_", "u_cfg_regs._0984_", "u_cfg_regs._0985_", "u_cfg_regs._0994_", "u_cfg_regs._0995_", "u_cfg_regs._0996_", "u_cfg_regs._1095_", "u_cfg_regs._1096_", "u_cfg_regs._1097_", "u_cfg_regs._1098_", "u_cfg_regs._1099_", "u_cfg_regs._1100_", "u_cfg_regs._1101_", "u_cfg_regs._1102_", "u_cfg_regs._1103_", "u_cfg_regs._1104_", "u_cfg_regs._1105_", "u_cfg_regs._1106_", "u_cfg_regs._1107_", "u_cfg_regs._1108_", "u_cfg_regs._1109_", "u_cfg_regs._1110_", "u_cfg_regs._1111_", "u_cfg_regs._1112_", "u_cfg_regs._1113_", "u_cfg_regs._1114_", "u_cfg_regs._1115_", "u_cfg_regs._1116_", "u_cfg_regs._1117_", "u_cfg_regs._1118_", "u_cfg_regs._1119_", "u_cfg_regs._1120_", "u_cfg_regs._1121_", "u_cfg_regs._1122_", "u_cfg_regs._1123_", "u_cfg_regs._1124_", "u_cfg_regs._1125_", "u_cfg_regs._1126_", "u_cfg_regs._1127_", "u_cfg_regs._1128_", "u_cfg_regs._1129_", "u_cfg_regs._1130_", "u_cfg_regs._1131_", "u_cfg_regs._1132_", "u_cfg_regs._1133_", "u_cfg_regs._1134_", "u_cfg_regs._1135_", "u_cfg_regs._1136_", "u_cfg_regs._1137_", "u_cfg_regs._1138_", "u_cfg_regs._1139_", "u_cfg_regs._1140_", "u_cfg_regs._1141_", "u_cfg_regs._1142_", "u_cfg_regs._1143_", "u_cfg_regs._1144_", "u_cfg_regs._1145_", "u_cfg_regs._1146_", "u_cfg_regs._1147_", "u_cfg_regs._1148_", "u_cfg_regs._1149_", "u_cfg_regs._1150_", "u_cfg_regs._1151_", "u_cfg_regs._1152_", "u_cfg_regs._1153_", "u_cfg_regs._1154_", "u_cfg_regs._1155_", "u_cfg_regs._1156_", "u_cfg_regs._1157_", "u_cfg_regs._1158_", "u_cfg_regs._1159_", "u_cfg_regs._1160_", "u_cfg_regs._1161_", "u_cfg_regs._1162_", "u_cfg_regs._1163_", "u_cfg_regs._1164_", "u_cfg_regs._1165_", "u_cfg_regs._1166_", "u_cfg_regs._1167_", "u_cfg_regs._1168_", "u_cfg_regs._1169_", "u_cfg_regs._1170_", "u_cfg_regs._1171_", "u_cfg_regs._1172_", "u_cfg_regs._1173_", "u_cfg_regs._1174_", "u_cfg_regs._1175_", "u_cfg_regs._1176_", "u_cfg_regs._1177_", "u_cfg_regs._1178_", "u_cfg_regs._1179_", "u_cfg_regs._1180_", "u_cfg_regs._1181_", "u_cfg_regs._1182_", "u_cfg_regs._1183_", "u_cfg_regs._1184_", "u_cfg_regs._1185_", "u_cfg_regs._1186_", "u_cfg_regs._1187_", "u_cfg_regs._1188_", "u_cfg_regs._1189_", "u_cfg_regs._1190_", "u_cfg_regs._1191_", "u_cfg_regs._1192_", "u_cfg_regs._1193_", "u_cfg_regs._1194_", "u_cfg_regs._1195_", "u_cfg_regs._1196_", "u_cfg_regs._1197_", "u_cfg_regs._1198_", "u_cfg_regs._1199_", "u_cfg_regs._1200_", "u_cfg_regs._1201_", "u_cfg_regs._1202_", "u_cfg_regs._1203_", "u_cfg_regs._1204_", "u_cfg_regs._1205_", "u_cfg_regs._1206_", "u_cfg_regs._1207_", "u_cfg_regs._1208_", "u_cfg_regs._1209_", "u_cfg_regs._1210_", "u_cfg_regs._1211_", "u_cfg_regs._1212_", "u_cfg_regs._1213_", "u_cfg_regs._1214_", "u_cfg_regs._1215_", "u_cfg_regs._1216_", "u_cfg_regs._1217_", "u_cfg_regs._1218_", "u_cfg_regs._1219_", "u_cfg_regs._1220_", "u_cfg_regs._1221_", "u_cfg_regs._1222_", "u_cfg_regs._1223_", "u_cfg_regs._1224_", "u_cfg_regs._1225_", "u_cfg_regs._1226_", "u_cfg_regs._1227_", "u_cfg_regs._1228_", "u_cfg_regs._1229_", "u_cfg_regs._1230_", "u_cfg_regs._1231_", "u_cfg_regs._1232_", "u_cfg_regs._1233_", "u_cfg_regs._1234_", "u_cfg_regs._1235_", "u_cfg_regs._1236_", "u_cfg_regs._1237_", "u_cfg_regs._1238_", "u_cfg_regs._1239_", "u_cfg_regs._1240_", "u_cfg_regs._1241_", "u_cfg_regs._1242_", "u_cfg_regs._1243_", "u_cfg_regs._1244_", "u_cfg_regs._1245_", "u_cfg_regs._1246_", "u_cfg_regs._1247_", "u_cfg_regs._1248_", "u_cfg_regs._1249_", "u_cfg_regs._1250_", "u_cfg_regs._1251_", "u_cfg_regs._1252_", "u_cfg_regs._1253_", "u_cfg_regs._1254_", "u_cfg_regs._1255_", "u_cfg_regs._1256_", "u_cfg_regs._1257_", "u_cfg_regs._1258_", "u_cfg_regs._1259_", "u_cfg_regs._1260_", "u_cfg_regs._1261_", "u_cfg_regs._1262_", "u_cfg_regs._1263_", "u_cfg_regs._1264_", "u_cfg_regs._1265_", "u_cfg_regs._1266_", "u_cfg_regs._1267_", "u_cfg_regs._1268_", "u_cfg_regs._1269_", "u_cfg_regs._1270_", "u_cfg_regs._1271_", "u_cfg_regs._1272_", "u_cfg_regs._1273_", "u_cfg_regs._1274_", "u_cfg_regs._1275_", "u_cfg_regs._1276_", "u_cfg_regs._1277_", "u_cfg_regs._1278_", "u_cfg_regs._1279_", "u_cfg_regs._1280_", "u_cfg_regs._1281_", "u_cfg_regs._1282_", "u_cfg_regs._1283_", "u_cfg_regs._1284_", "u_cfg_regs._1285_", "u_cfg_regs._1286_", "u_cfg_regs._1287_", "u_cfg_regs._1288_", "u_cfg_regs._1289_", "u_cfg_regs._1290_", "u_cfg_regs._1291_", "u_cfg_regs._1292_", "u_cfg_regs._1293_", "u_cfg_regs._1294_", "u_cfg_regs._1295_", "u_cfg_regs._1296_", "u_cfg_regs._1297_", "u_cfg_regs._1298_", "u_cfg_regs._1299_", "u_cfg_regs._1300_", "u_cfg_regs._1301_", "u_cfg_regs._1302_", "u_cfg_regs._1303_", "u_cfg_regs._1304_", "u_cfg_regs._1305_", "u_cfg_regs._1306_", "u_cfg_regs._1307_", "u_cfg_regs._1308_", "u_cfg_regs._1309_", "u_cfg_regs._1310_", "u_cfg_regs._1311_", "u_cfg_regs._1312_", "u_cfg_regs._1313_", "u_cfg_regs._1314_", "u_cfg_regs._1315_", "u_cfg_regs._1316_", "u_cfg_regs._1317_", "u_cfg_regs._1318_", "u_cfg_regs._1319_", "u_cfg_regs._1320_", "u_cfg_regs._1321_", "u_cfg_regs._1322_", "u_cfg_regs._1323_", "u_cfg_regs._1324_", "u_cfg_regs._1325_", "u_cfg_regs._1326_", "u_cfg_regs._1327_", "u_cfg_regs._1328_", "u_cfg_regs._1329_", "u_cfg_regs._1330_", "u_cfg_regs._1331_", "u_cfg_regs._1332_", "u_cfg_regs._1333_", "u_cfg_regs._1334_", "u_cfg_regs._1335_", "u_cfg_regs._1336_", "u_cfg_regs._1337_", "u_cfg_regs._1338_", "u_cfg_regs._1339_", "u_cfg_regs._1340_", "u_cfg_regs._1341_", "u_cfg_regs._1342_", "u_cfg_regs._1343_", "u_cfg_regs._1344_", "u_cfg_regs._1345_", "u_cfg_regs._1346_", "u_cfg_regs._1347_", "u_cfg_regs._1348_", "u_cfg_regs._1349_", "u_cfg_regs._1350_", "u_cfg_regs._1351_", "u_cfg_regs._1352_", "u_cfg_regs._1353_", "u_cfg_regs._1354_", "u_cfg_regs._1355_", "u_cfg_regs._1356_", "u_cfg_regs._1357_", "u_cfg_regs._1364_", "u_cfg_regs._1365_", "u_cfg_regs._1366_", "u_cfg_regs._1367_", "u_cfg_regs._1368_", "u_cfg_regs._1369_", "u_cfg_regs._1370_", "u_cfg_regs._1371_", "u_cfg_regs._1372_", "u_cfg_regs._1373_", "u_cfg_regs._1374_", "u_cfg_regs._1375_", "u_cfg_regs._1377_", "u_cfg_regs._1378_", "u_cfg_regs._1379_", "u_cfg_regs._1381_", "u_cfg_regs._1382_", "u_cfg_regs._1383_", "u_cfg_regs._1384_", "u_cfg_regs._1385_", "u_cfg_regs._1386_", "u_cfg_regs._1387_", "u_cfg_regs._1388_", "u_cfg_regs._1389_", "u_cfg_regs._1390_", "u_cfg_regs._1391_", "u_cfg_regs._1392_", "u_cfg_regs._1393_", "u_cfg_regs._1394_", "u_cfg_regs._1395_", "u_cfg_regs._1396_", "u_cfg_regs._1397_", "u_cfg_regs._1398_", "u_cfg_regs._1399_", "u_cfg_regs._1400_", "u_cfg_regs._1401_", "u_cfg_regs._1402_", "u_cfg_regs._1403_", "u_cfg_regs._1404_", "u_cfg_regs._1405_", "u_cfg_regs._1406_", "u_cfg_regs._1407_", "u_cfg_regs._1408_", "u_cfg_regs._1409_", "u_cfg_regs._1410_", "u_cfg_regs._1411_", "u_cfg_regs._1412_", "u_cfg_regs._1413_", "u_cfg_regs._1414_", "u_cfg_regs._1415_", "u_cfg_regs._1416_", "u_cfg_regs._1417_", "u_cfg_regs._1418_", "u_cfg_regs._1419_", "u_cfg_regs._1423_", "u_cfg_regs._1424_", "u_cfg_regs._1425_", "u_cfg_regs._1426_", "u_cfg_regs._1427_", "u_cfg_regs._1428_", "u_cfg_regs._1429_", "u_cfg_regs._1430_", "u_cfg_regs._1431_", "u_cfg_regs._1432_", "u_cfg_regs._1433_", "u_cfg_regs._1434_", "u_cfg_regs._1435_", "u_cfg_regs._1436_", "u_cfg_regs._1437_", "u_cfg_regs._1438_", "u_cfg_regs._1439_", "u_cfg_regs._1440_", "u_cfg_regs._1441_", "u_cfg_regs._1442_", "u_cfg_regs._1443_", "u_cfg_regs._1444_", "u_cfg_regs._1445_", "u_cfg_regs._1446_", "u_cfg_regs._1447_", "u_cfg_regs._1448_", "u_cfg_regs._1449_", "u_cfg_regs._1450_", "u_cfg_regs._1451_", "u_cfg_regs._1452_", "u_cfg_regs._1453_", "u_cfg_regs._1454_", "u_cfg_regs._1455_", "u_cfg_regs._1456_", "u_cfg_regs._1457_", "u_cfg_regs._1458_", "u_cfg_regs._1459_", "u_cfg_regs._1460_", "u_cfg_regs._1461_", "u_cfg_regs._1462_", "u_cfg_regs._1463_", "u_cfg_regs._1464_", "u_cfg_regs._1465_", "u_cfg_regs._1466_", "u_cfg_regs._1467_", "u_cfg_regs._1468_", "u_cfg_regs._1469_", "u_cfg_regs._1470_", "u_cfg_regs._1471_", "u_cfg_regs._1472_", "u_cfg_regs._1473_", "u_cfg_regs._1474_", "u_cfg_regs._1475_", "u_cfg_regs._1476_", "u_cfg_regs._1477_", "u_cfg_regs._1478_", "u_cfg_regs._1479_", "u_cfg_regs._1480_", "u_cfg_regs._1481_", "u_cfg_regs._1482_", "u_cfg_regs._1483_", "u_cfg_regs._1484_", "u_cfg_regs._1485_", "u_cfg_regs._1486_", "u_cfg_regs._1487_", "u_cfg_regs._1488_", "u_cfg_regs._1489_", "u_cfg_regs._1490_", "u_cfg_regs._1491_", "u_cfg_regs._1492_", "u_cfg_regs._1493_", "u_cfg_regs._1494_", "u_cfg_regs._1495_", "u_cfg_regs._1496_", "u_cfg_regs._1497_", "u_cfg_regs._1498_", "u_cfg_regs._1499_", "u_cfg_regs._1500_", "u_cfg_regs._1501_", "u_cfg_regs._1502_", "u_cfg_regs._1503_", "u_cfg_regs._1504_", "u_cfg_regs._1505_", "u_cfg_regs._1506_", "u_cfg_regs._1507_", "u_cfg_regs._1508_", "u_cfg_regs._1509_", "u_cfg_regs._1510_", "u_cfg_regs._1511_", "u_cfg_regs._1512_", "u_cfg_regs._1513_", "u_cfg_regs._1514_", "u_cfg_regs._1515_", "u_cfg_regs._1516_", "u_cfg_regs._1517_", "u_cfg_regs._1518_", "u_cfg_regs._1519_", "u_cfg_regs._1520_", "u_cfg_regs._1521_", "u_cfg_regs._1522_", "u_cfg_regs._1523_", "u_cfg_regs._1524_", "u_cfg_regs._1525_", "u_cfg_regs._1526_", "u_cfg_regs._1527_", "u_cfg_regs._1528_", "u_cfg_regs._1529_", "u_cfg_regs._1530_", "u_cfg_regs._1531_", "u_cfg_regs._1532_", "u_cfg_regs._1533_", "u_cfg_regs._1534_", "u_cfg_regs._1535_", "u_cfg_regs._1536_", "u_cfg_regs._1537_", "u_cfg_regs._1538_", "u_cfg_regs._1539_", "u_cfg_regs._1540_", "u_cfg_regs._1541_", "u_cfg_regs._1542_", "u_cfg_regs._1543_", "u_cfg_regs._1544_", "u_cfg_regs._1545_", "u_cfg_regs._1546_", "u_cfg_regs._1547_", "u_cfg_regs._1548_", "u_cfg_regs._1549_", "u_cfg_regs._1550_"]
reason = "the freeze bit and write data bit 2 are new flops on the core and register port trees, and the cells of the replaced cones are removed"

# ECO size: no start cell moves, and at most twice the 601 cells of the
# changed registers' cones in the patched synthesis are added
# (scripts/eco_cone_count.py on build/eco/synth.v)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1202

[[goal]]
figure = "power_mw"
max = 90.0

# throughput as recorded for release 1.3
[[goal]]
figure = "bench_cycles_per_subblock"
min = 310
max = 310

[[goal]]
figure = "bench_cycles_per_subblock_16x8"
min = 198.8
max = 198.8

[[goal]]
figure = "bench_cycles_per_subblock_8x16"
min = 170
max = 170

[[goal]]
figure = "bench_cycles_per_cu_8x8"
min = 81
max = 81
