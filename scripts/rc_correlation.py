import os
import re
import sys

import numpy as np

layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
fit_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
cuts = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
signoff_cut_ohms = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2}
slew_limit = 320.0
long_net = 50.0


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Per net: ground C and coupling C in fF, and the sum of resistors in ohm."""
    scale_c = {"PF": 1000.0, "FF": 1.0}
    scale_r = {"OHM": 1.0, "KOHM": 1000.0}
    unit_c, unit_r = 1000.0, 1.0
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*C_UNIT":
                    value, unit = line.split()[1:3]
                    unit_c = float(value) * scale_c[unit.upper()]
                elif word == "*R_UNIT":
                    value, unit = line.split()[1:3]
                    unit_r = float(value) * scale_r[unit.upper()]
                elif word == "*NAME_MAP":
                    section = "map"
                elif word == "*D_NET":
                    key = line.split()[1]
                    net = unescape(names.get(key, key))
                    nets[net] = [0.0, 0.0, 0.0]
                    section = None
                elif word in ("*CAP", "*RES", "*CONN", "*END"):
                    section = word
                elif section == "map" and word[1:].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                else:
                    section = None
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "*CAP":
                if len(fields) == 3:
                    nets[net][0] += float(fields[2]) * unit_c
                else:
                    nets[net][1] += float(fields[3]) * unit_c
            elif section == "*RES":
                nets[net][2] += float(fields[3]) * unit_r
    return nets


def read_lengths(path):
    lengths = {}
    with open(path) as table:
        header = table.readline().split()
        columns = {name: index for index, name in enumerate(header)}
        for line in table:
            fields = line.split()
            if len(fields) < len(header):
                continue
            net = fields[1]
            lengths[net] = {
                "total": float(fields[columns["total_wl"]]),
                "vias": int(fields[columns["#vias"]]),
                **{layer: float(fields[columns[layer + "_wl"]]) for layer in layers},
            }
    return lengths


def read_vias(path):
    vias = {}
    with open(path) as table:
        header = table.readline().split()
        for line in table:
            fields = line.split()
            vias[fields[0]] = dict(zip(header[1:], map(int, fields[1:])))
    return vias


def read_nets(path):
    nets = {}
    with open(path) as table:
        table.readline()
        for line in table:
            fields = line.split()
            loads = fields[4].split(",") if len(fields) > 4 else []
            nets[fields[0]] = {"type": fields[1], "pins": int(fields[2]), "driver": fields[3], "loads": loads}
    return nets


def read_slews(path, column):
    slews = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            slews[fields[0]] = float(fields[column])
    return slews


def read_platform_rc(path):
    layer_rc = {}
    via_r = {}
    with open(path) as tcl:
        for line in tcl:
            match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                layer_rc[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
            match = re.match(r"set_layer_rc -via (V\d) -resistance (\S+)", line)
            if match:
                via_r[match.group(1)] = float(match.group(2)) * 1000.0
    return layer_rc, via_r


def spread(values):
    values = np.asarray(values)
    if not len(values):
        return "      -      -      -      0"
    p10, p50, p90 = np.percentile(values, [10, 50, 90])
    return f"{p50:7.3f} {p10:6.3f} {p90:6.3f} {len(values):6d}"


def dominant_layer(length):
    layer = max(layers, key=lambda name: length[name])
    return layer if length[layer] >= 0.6 * length["total"] else "mixed"


def ratio_table(title, estimate, extracted, nets, routed):
    print(f"\n{title}: ratio estimate / extraction per net")
    print(f"{'nets':22s} {'C p50':>7s} {'p10':>6s} {'p90':>6s} {'count':>6s}   {'R p50':>7s} {'p10':>6s} {'p90':>6s} {'count':>6s}")
    groups = [("all", lambda net: True), (f"routed > {long_net:.0f} um", lambda net: routed[net]["total"] > long_net)]
    groups += [(f"  mostly {layer}", lambda net, layer=layer: routed[net]["total"] > long_net
                and dominant_layer(routed[net]) == layer) for layer in layers + ["mixed"]]
    for label, keep in groups:
        chosen = [net for net in nets if keep(net)]
        c_ratio = [sum(estimate[net][:2]) / sum(extracted[net][:2]) for net in chosen if sum(extracted[net][:2]) > 0]
        r_ratio = [estimate[net][2] / extracted[net][2] for net in chosen if extracted[net][2] > 0]
        print(f"{label:22s} {spread(c_ratio)}   {spread(r_ratio)}")


def least_squares(columns, target):
    matrix = np.column_stack(columns)
    solution, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    return solution


def main():
    step, work, signoff_path, flow_path = sys.argv[1:5]
    platform = f"{os.environ['FLOW_HOME']}/platforms/asap7/setRC.tcl"
    layer_rc, via_r = read_platform_rc(platform)
    nets = read_nets(f"{work}/nets.csv")
    routed = read_lengths(f"{work}/routed_lengths.csv")
    routed_vias = read_vias(f"{work}/routed_vias.csv")
    global_lengths = read_lengths(f"{work}/estimate_lengths.csv")
    signoff = read_spef(signoff_path)
    estimate = read_spef(f"{work}/estimate_slow.spef")

    # signal nets with two or more pins, present everywhere
    chosen = [net for net, data in nets.items()
              if data["type"] == "SIGNAL" and data["pins"] >= 2 and net in signoff and net in estimate
              and net in routed and net in global_lengths and net in routed_vias and routed[net]["total"] > 0]
    print(f"rc_correlation: {len(chosen)} signal nets compared, {sum(routed[n]['total'] > long_net for n in chosen)} "
          f"routed longer than {long_net:.0f} um")

    if step == "fit":
        # flow extraction (vias at zero ohm) against sign-off (cut resistance set)
        flow = read_spef(flow_path)
        common = [net for net in chosen if net in flow]
        via_ohms = np.array([sum(routed_vias[net][cut] * signoff_cut_ohms[cut] for cut in cuts) for net in common])
        difference = np.array([signoff[net][2] - flow[net][2] for net in common])
        c_difference = np.array([sum(signoff[net][:2]) - sum(flow[net][:2]) for net in common])
        print("\nflow extraction against sign-off extraction, per net")
        print(f"  R sign-off - R flow:      median {np.median(difference):8.1f} ohm, p90 {np.percentile(difference, 90):8.1f}")
        print(f"  routed vias x cut ohms:   median {np.median(via_ohms):8.1f} ohm, p90 {np.percentile(via_ohms, 90):8.1f}")
        print(f"  difference / via ohms:    median {np.median(difference[via_ohms > 0] / via_ohms[via_ohms > 0]):8.3f}")
        print(f"  C sign-off - C flow:      max |diff| {np.max(np.abs(c_difference)):.4f} fF")
        ratio = [flow[net][2] / signoff[net][2] for net in common if signoff[net][2] > 0]
        long_ratio = [flow[net][2] / signoff[net][2] for net in common if signoff[net][2] > 0 and routed[net]["total"] > long_net]
        print(f"  R flow / R sign-off:      all {spread(ratio)}, routed > {long_net:.0f} um {spread(long_ratio)}")
        ratio_table("Flow extraction (vt.spef) against sign-off", flow, signoff, chosen, routed)

        # per-layer values of the routed wires: sign-off C and R against routed lengths
        fit_nets = [net for net in chosen if routed[net]["total"] >= 10.0]
        target_c = np.array([sum(signoff[net][:2]) for net in fit_nets])
        target_r = np.array([signoff[net][2] - sum(routed_vias[net][cut] * signoff_cut_ohms[cut] for cut in cuts)
                             for net in fit_nets])
        length_columns = [np.array([routed[net][layer] for net in fit_nets]) for layer in layers]
        via_column = np.array([routed[net]["vias"] for net in fit_nets], dtype=float)
        routed_c = least_squares(length_columns + [via_column], target_c)
        routed_r = least_squares(length_columns, target_r)
        print(f"\nper-layer fit to routed lengths ({len(fit_nets)} nets routed >= 10 um)")
        print(f"{'layer':6s} {'routed um':>10s} {'C fF/um':>8s} {'platform':>8s} {'R ohm/um':>9s} {'platform':>8s}")
        for index, layer in enumerate(layers):
            print(f"{layer:6s} {length_columns[index].sum():10.0f} {routed_c[index]:8.4f} {layer_rc[layer][1]:8.4f} "
                  f"{routed_r[index]:9.2f} {layer_rc[layer][0]:8.2f}")
        print(f"via C {routed_c[-1] * 1000:.3f} aF per via")
        groups = [("V1-V3", ["V1", "V2", "V3"]), ("V4-V5", ["V4", "V5"]), ("V6-V7", ["V6", "V7"])]
        via_columns = [np.array([sum(routed_vias[net][cut] for cut in group) for net in fit_nets], dtype=float)
                       for _, group in groups]
        total_r = np.array([signoff[net][2] for net in fit_nets])
        free = least_squares(length_columns[1:] + via_columns, total_r)
        print("sign-off R fitted with free via resistance: "
              + ", ".join(f"{label} {value:.2f} ohm" for (label, _), value in zip(groups, free[-3:])))

        # Estimate = platform RC on global-route lengths plus a rest (vias, pin access). The fit keeps the rest, so
        # the proposed values apply to the lengths that the estimate sees.
        fit_nets = [net for net in chosen if global_lengths[net]["total"] >= 10.0]
        columns = [np.array([global_lengths[net][layer] for net in fit_nets]) for layer in fit_layers]
        layer_c = sum(columns[index] * layer_rc[layer][1] for index, layer in enumerate(fit_layers))
        layer_r = sum(columns[index] * layer_rc[layer][0] for index, layer in enumerate(fit_layers))
        rest_c = np.array([sum(estimate[net][:2]) for net in fit_nets]) - layer_c
        rest_r = np.array([estimate[net][2] for net in fit_nets]) - layer_r
        print(f"\nestimate minus platform RC x global-route lengths: C rest median {np.median(rest_c):.3f} fF, "
              f"R rest (vias) median {np.median(rest_r):.1f} ohm")
        target_c = np.array([sum(signoff[net][:2]) for net in fit_nets]) - rest_c
        target_r = np.array([signoff[net][2] for net in fit_nets])
        fitted_c = least_squares(columns, target_c)
        fitted_r = least_squares(columns + [rest_r], target_r)
        via_scale = fitted_r[-1]
        print(f"per-layer fit to global-route lengths ({len(fit_nets)} nets with global route >= 10 um)")
        print(f"{'layer':6s} {'grt um':>10s} {'C fF/um':>8s} {'platform':>8s} {'R ohm/um':>9s} {'platform':>8s}")
        for index, layer in enumerate(fit_layers):
            print(f"{layer:6s} {columns[index].sum():10.0f} {fitted_c[index]:8.4f} {layer_rc[layer][1]:8.4f} "
                  f"{fitted_r[index]:9.2f} {layer_rc[layer][0]:8.2f}")
        print(f"via resistance scale {via_scale:.3f}")
        with open(f"{work}/fitted_rc.tcl", "w") as out:
            for index, layer in enumerate(fit_layers):
                out.write(f"set_layer_rc -layer {layer} -resistance {fitted_r[index] / 1000.0:.5e} "
                          f"-capacitance {fitted_c[index]:.5e}\n")
            for cut in sorted(via_r):
                if cut in signoff_cut_ohms:
                    out.write(f"set_layer_rc -via {cut} -resistance {via_r[cut] * via_scale / 1000.0:.3e}\n")
        print(open(f"{work}/fitted_rc.tcl").read())
        return

    fitted = read_spef(f"{work}/fitted_slow.spef")
    ratio_table("Before: platform RC on the global route", estimate, signoff, chosen, routed)
    ratio_table("After: fitted RC on the global route", fitted, signoff, chosen, routed)

    # worst load slew per net at the slow corner
    slews = {label: read_slews(f"{work}/{label}_slews.txt", 1) for label in ("estimate", "fitted", "signoff")}
    slews["signoff_fast"] = read_slews(f"{work}/signoff_slews.txt", 2)
    slews["estimate_fast"] = read_slews(f"{work}/estimate_slews.txt", 2)
    worst = {}
    for net in chosen:
        loads = [pin for pin in nets[net]["loads"] if pin in slews["signoff"]]
        if loads:
            worst[net] = {label: max(table[pin] for pin in loads) for label, table in slews.items()}
    ranked = sorted(worst, key=lambda net: -worst[net]["signoff"])[:20]
    named = [net for net in ("p1_pc[1]", "u_nba.p1_pc[1]") if net in worst and net not in ranked]
    buffers = sorted((net for net in worst if nets[net]["driver"].startswith("BUFx6f")),
                     key=lambda net: -len(nets[net]["loads"]))[:1]
    named += [net for net in buffers if net not in ranked and net not in named]
    print("\nworst load slew at SS, ps (20 highest at sign-off, then the named nets)")
    print(f"{'net':12s} {'driver':19s} {'loads':>5s} {'grt um':>7s} {'routed':>7s} {'C est/so':>8s} {'R est/so':>8s} "
          f"{'estimate':>8s} {'fitted':>8s} {'sign-off':>8s} {'so/est':>7s} {'so/fit':>7s} {'FF est':>7s} {'FF so':>7s}")
    for net in ranked + named:
        data = worst[net]
        print(f"{net[:12]:12s} {nets[net]['driver'].replace('_ASAP7_75t', '')[:19]:19s} {len(nets[net]['loads']):5d} "
              f"{global_lengths[net]['total']:7.1f} {routed[net]['total']:7.1f} "
              f"{sum(estimate[net][:2]) / sum(signoff[net][:2]):8.3f} {estimate[net][2] / signoff[net][2]:8.3f} "
              f"{data['estimate']:8.1f} {data['fitted']:8.1f} {data['signoff']:8.1f} "
              f"{data['signoff'] / data['estimate']:7.3f} {data['signoff'] / data['fitted']:7.3f} "
              f"{data['estimate_fast']:7.1f} {data['signoff_fast']:7.1f}")

    # spread of load slew, sign-off over estimate
    print("\nworst load slew, sign-off / estimate")
    print(f"{'nets':34s} {'estimate p50':>12s} {'p90':>6s} {'p95':>6s} {'p99':>6s}   {'fitted p50':>10s} {'p90':>6s} "
          f"{'p95':>6s} {'p99':>6s} {'count':>6s}")
    groups = [("all", lambda net: True),
              (f"routed > {long_net:.0f} um", lambda net: routed[net]["total"] > long_net),
              (f"routed > {long_net:.0f} um, sign-off > 150 ps",
               lambda net: routed[net]["total"] > long_net and worst[net]["signoff"] > 150),
              ("estimate > 200 ps", lambda net: worst[net]["estimate"] > 200),
              ("sign-off > 200 ps", lambda net: worst[net]["signoff"] > 200)]
    groups += [(f"loads {low}-{high}", lambda net, low=low, high=high: low <= len(nets[net]["loads"]) <= high
                and routed[net]["total"] > long_net) for low, high in ((1, 4), (5, 8), (9, 16), (17, 32), (33, 999))]
    for label, keep in groups:
        chosen_nets = [net for net in worst if keep(net)]
        if not chosen_nets:
            print(f"{label:34s} no nets")
            continue
        before = [worst[net]["signoff"] / worst[net]["estimate"] for net in chosen_nets]
        after = [worst[net]["signoff"] / worst[net]["fitted"] for net in chosen_nets]
        print(f"{label:34s} {np.median(before):12.3f} " + " ".join(f"{v:6.3f}" for v in np.percentile(before, [90, 95, 99]))
              + f"   {np.median(after):10.3f} " + " ".join(f"{v:6.3f}" for v in np.percentile(after, [90, 95, 99]))
              + f" {len(chosen_nets):6d}")
    print("at FF, platform RC estimate")
    for label, keep in groups[:5]:
        chosen_nets = [net for net in worst if keep(net) and worst[net]["estimate_fast"] > 0]
        ratio = [worst[net]["signoff_fast"] / worst[net]["estimate_fast"] for net in chosen_nets]
        print(f"{label:34s} {np.median(ratio):12.3f} " + " ".join(f"{v:6.3f}" for v in np.percentile(ratio, [90, 95, 99]))
              + f"   {'':10s} {'':6s} {'':6s} {'':6s} {len(chosen_nets):6d}")

    # Flow limits. Repair leaves many nets just inside the flow limit, and such a net fails at sign-off when its
    # ratio of sign-off to estimated slew exceeds the sign-off limit over the flow limit.
    print(f"\nflow max transition against sign-off at {slew_limit:.0f} ps (platform RC estimate)")
    print(f"{'flow limit ps':>13s} {'ratio allowed':>13s} {'long nets over it':>17s} {'of long > 150 ps':>16s} "
          f"{'estimates above limit':>21s}")
    long_nets = [net for net in worst if routed[net]["total"] > long_net]
    slow_nets = [net for net in long_nets if worst[net]["signoff"] > 150]
    for limit in (320, 300, 288, 270, 260, 255, 250, 240, 230):
        allowed = slew_limit / limit
        over_long = sum(worst[net]["signoff"] / worst[net]["estimate"] > allowed for net in long_nets)
        over_slow = sum(worst[net]["signoff"] / worst[net]["estimate"] > allowed for net in slow_nets)
        above = sum(worst[net]["estimate"] > limit for net in worst)
        print(f"{limit:13d} {allowed:13.3f} {over_long:8d} {100 * over_long / len(long_nets):7.1f}% "
              f"{over_slow:7d} {100 * over_slow / len(slow_nets):7.1f}% {above:21d}")
    print(f"\n{'loads':>8s} {'nets':>6s} {'long':>6s} {'sign-off > 200 ps':>18s}")
    for low, high in ((1, 16), (17, 24), (25, 32), (33, 48), (49, 999)):
        chosen_nets = [net for net in worst if low <= len(nets[net]["loads"]) <= high]
        print(f"{low:3d}-{high:<4d} {len(chosen_nets):6d} {sum(routed[n]['total'] > long_net for n in chosen_nets):6d} "
              f"{sum(worst[n]['signoff'] > 200 for n in chosen_nets):18d}")

    faster = [net for net in worst if worst[net]["signoff_fast"] > worst[net]["signoff"]]
    print(f"\nnets whose worst load slew at sign-off is larger at FF than at SS: {len(faster)}, "
          f"{sum(routed[net]['total'] > long_net for net in faster)} of them routed > {long_net:.0f} um")
    over = [net for net in worst if max(worst[net]["signoff"], worst[net]["signoff_fast"]) > slew_limit]
    print(f"nets over {slew_limit:.0f} ps at sign-off, either corner: {len(over)}")
    for net in over:
        print(f"  {net} estimate {worst[net]['estimate']:.1f} ps, fitted {worst[net]['fitted']:.1f} ps, "
              f"sign-off {worst[net]['signoff']:.1f} ps, at FF {worst[net]['estimate_fast']:.1f} ps estimated and "
              f"{worst[net]['signoff_fast']:.1f} ps at sign-off")


main()
