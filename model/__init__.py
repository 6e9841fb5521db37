from model.receiver import run
from model.scenario import Packet, Scenario, Write, format_scenario, parse_scenario, read_scenario, write_scenario
