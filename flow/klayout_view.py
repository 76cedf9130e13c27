import pya


# Layer n/0 of the layout takes the n-th style (frame colour, fill colour).
def save_view(layout, styles, target, frame, width, text_size):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", text_size)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (outline, fill) in enumerate(styles.values(), 1):
        node = pya.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.frame_color = int((outline or fill)[1:], 16)
        if fill:
            node.fill_color = int(fill[1:], 16)
            node.dither_pattern = 0
        else:
            node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)

    height = int(width * frame.height() / frame.width())
    view.save_image_with_options(target, width, height, 0, 3, 0, frame, False)
    print(f"{target}: {width} x {height} pixels")
